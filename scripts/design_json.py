#!/usr/bin/env python3
"""Writes design.json (top) and designs/port_partition.json from the source tree.

Both files are generated: edit this script, not them, and run it from the repository root.
"""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def sources(*patterns):
    found = []
    for pattern in patterns:
        for path in sorted(ROOT.glob(pattern)):
            name = str(path.relative_to(ROOT))
            if name not in found:
                found.append(name)
    return found


COMMON = sources("rtl/common/gw_pkg.sv", "rtl/common/*.sv")
PARTITION = sources("rtl/partition/*/*_pkg.sv", "rtl/partition/*/*.sv", "rtl/partition/*.sv")
TOP = sources("rtl/top/*/*_pkg.sv", "rtl/top/*/*.sv", "rtl/top/*.sv")
BENCH = sources("tb/*/*.sv", "tb/*.sv")
# The egress pace harness looks inside dut, which the sign-off bench may not, so it builds apart
BENCH = [name for name in BENCH if not name.startswith(("tb/models/", "tb/pace/"))]
MODELS = sources("tb/models/*.sv")

# One run per entry; the first clock's period is appended by the sign-off tool. Sign-off takes at
# most twelve entries, so the class-mix cases follow the egress burst in one simulation.
RUNS = [
    "+test=workload",
    "+test=latency",
    "+test=errors",
    "+test=ordering",
    "+test=routing",
    "+test=drain",
    "+test=reset_each",
    "+test=reset_all",
    "+test=overload",
    "+test=credits_full_rate",
    "+test=egress_burst +class_mix",
    "+test=apb",
]

CLOCKS = [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}]
CLOCKS += [{"port": f"pclk{port}", "period_ns": 1.0, "target_ns": 1.0} for port in range(8)]
CLOCKS += [{"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}]

TOP_DESIGN = {
    "top": "grasswren",
    "files": COMMON + PARTITION + TOP,
    "inc": [],
    "clocks": CLOCKS,
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": f"pclk{port}_rst_n", "active": "low", "sync": False} for port in range(8)]
    + [{"port": "apb_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "grasswren_tb",
        "files": MODELS + BENCH,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": RUNS,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/plan.rst",
    "model": "model/gw_model/__init__.py",
    "macros": ["fakeram_256x128", "fakeregfile_128x64", "port_partition"],
    "platform": "asap7",
    "flow": {
        "config": "flow/grasswren.mk",
        "sdc": ["constraints/grasswren.func.sdc", "constraints/grasswren.scan.sdc"],
    },
    "goal": {"figure": "bench_link_utilization_permille", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

PARTITION_DESIGN = {
    "top": "port_partition",
    "files": COMMON + PARTITION,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
        {"port": "pclk", "period_ns": 1.0, "target_ns": 1.0},
    ],
    "reset": {"port": "core_rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "pclk_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "grasswren_tb",
        "files": COMMON + TOP + MODELS + BENCH,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "instance": "dut.u_port0",
        "plusargs": RUNS,
        "timescale": "1ns/1ps",
    },
    "spec": "doc/plan.rst",
    "model": "model/gw_model/__init__.py",
    "macros": ["fakeram_256x128"],
    "platform": "asap7",
    "flow": {
        "config": "flow/port_partition.mk",
        "sdc": ["constraints/port_partition.func.sdc", "constraints/port_partition.scan.sdc"],
    },
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

(ROOT / "design.json").write_text(json.dumps(TOP_DESIGN, indent=2) + "\n")
(ROOT / "designs").mkdir(exist_ok=True)
(ROOT / "designs/port_partition.json").write_text(json.dumps(PARTITION_DESIGN, indent=2) + "\n")
