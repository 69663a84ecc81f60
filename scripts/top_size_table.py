# Measurement script: the top's cells and flops per instance and register from top_size_synthesis.tcl
# usage: python3 scripts/top_size_table.py [build/top_size]
import collections
import re
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else "build/top_size"
flop_pattern = re.compile(r"^(DFF|ASYNC_DFF|SDF)")

# Local cells and flops of each module, named by its instance path
local = {}
module = None
with open(f"{folder}/mapped_stat.txt") as stat:
    for line in stat:
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = header.group(1)
            module = None if name == "design hierarchy" else name.split("$", 1)[-1]
            if module is not None:
                local[module] = {"cells": 0, "flops": 0, "gates": 0}
            continue
        if module is None:
            continue
        total = re.match(r"^\s+(\d+)\s+(\S+)\s+cells$", line)
        if total:
            local[module]["cells"] = int(total.group(1))
            continue
        kind = re.match(r"^\s+(\d+)\s+[0-9.E+-]+\s+(\S+)$", line)
        if kind:
            if flop_pattern.match(kind.group(2)):
                local[module]["flops"] += int(kind.group(1))
            if kind.group(2).startswith("ICG"):
                local[module]["gates"] += int(kind.group(1))


def group_of(path, depth):
    parts = re.split(r"\.(?![^\[]*\])", path)
    return ".".join(parts[:depth])


def rollup(depth, pattern=None):
    table = collections.OrderedDict()
    for name, entry in sorted(local.items()):
        key = group_of(name, depth)
        if pattern is not None:
            key = re.sub(pattern, "*", key)
        row = table.setdefault(key, {"cells": 0, "flops": 0, "gates": 0, "instances": set()})
        for field in ("cells", "flops", "gates"):
            row[field] += entry[field]
        row["instances"].add(group_of(name, depth))
    return table


def show(title, table):
    print(f"\n{title}")
    print(f"{'group':60s} {'inst':>4s} {'cells':>8s} {'flops':>7s} {'icg':>5s} {'share':>6s}")
    cells = sum(row["cells"] for row in table.values())
    for key, row in sorted(table.items(), key=lambda item: -item[1]["cells"]):
        print(f"{key:60s} {len(row['instances']):4d} {row['cells']:8d} {row['flops']:7d} {row['gates']:5d} "
              f"{100.0 * row['cells'] / cells:5.1f}%")
    print(f"{'total':60s} {'':4s} {cells:8d} {sum(r['flops'] for r in table.values()):7d} "
          f"{sum(r['gates'] for r in table.values()):5d}")


show("Units", rollup(2))
show("Blocks", rollup(3))
show("Blocks, ports together", rollup(3, r"\[\d+\]"))
show("Sub-blocks, ports together", rollup(4, r"\[\d+\]"))
show("Inside the engines, ports together", rollup(5, r"\[\d+\]"))

# Blocks as the run record lists them, first matching pattern wins
blocks = [
    ("ingress routers", r"u_ingress\.u_router|g_router\[\d\]\.u_router"),
    ("ingress commit engines", r"u_ingress\.u_commit"),
    ("ingress event queues", r"u_ingress\.u_(cell|route|write|verdict|info|wait|header_info)_queue"),
    ("ingress in-order stages", r"g_ingress\[\d\]\.u_ingress"),
    ("egress read engines", r"g_egress\[\d\]\.u_egress"),
    ("receive credits", r"u_credits"),
    ("free-cell pools", r"g_pool"),
    ("descriptor store", r"u_desc_store"),
    ("egress schedulers", r"u_scheduler"),
    ("read rotators", r"u_read_rotator"),
    ("write rotators", r"u_write_rotator"),
    ("bank column registers", r"g_column\[\d+\]\.u_column"),
    ("core registers", r"u_core_registers"),
    ("APB registers and crossing", r"u_apb_registers|u_request_sync|u_response_sync"),
    ("lane arbiter", r"u_lane_arbiter"),
    ("stream sequencers", r"g_stream"),
    ("free arbiter", r"u_free_arbiter"),
    ("byte-fix lookup", r"u_fix_lookup"),
    ("queue control", r"^grasswren\.u_control$"),
    ("resets, macros and partitions", r"."),
]
record = collections.OrderedDict((name, {"cells": 0, "flops": 0, "gates": 0}) for name, _ in blocks)
for name, entry in local.items():
    for block, pattern in blocks:
        if re.search(pattern, name):
            for field in ("cells", "flops", "gates"):
                record[block][field] += entry[field]
            break
cells = sum(row["cells"] for row in record.values())
print("\nBlocks of the run record")
for block, row in record.items():
    print(f"{block:32s} {row['cells']:8d} {row['flops']:7d} {row['gates']:5d} {100.0 * row['cells'] / cells:5.1f}%")
print(f"{'total':32s} {cells:8d} {sum(r['flops'] for r in record.values()):7d} {sum(r['gates'] for r in record.values()):5d}")

# Flops per register, named by the wire the flop drives
registers = collections.Counter()
with open(f"{folder}/flops.txt") as flops:
    for line in flops:
        line = line.strip()
        if "/" not in line:
            continue
        name, cell = line.split("/", 1)
        path = name.split("$", 1)[-1]
        cell = cell.lstrip("\\")
        if cell.startswith("ICG") or cell.startswith("$auto$clockgate"):
            continue
        base = re.sub(r"\$_[A-Z0-9_]+_$", "", cell)
        base = re.sub(r"\[\d+\]", "", base)
        if base.startswith("$"):
            base = "(unnamed)"
        module_kind = re.sub(r"\[\d+\]", "[*]", path)
        registers[(module_kind, base)] += 1

print("\nRegisters, ports together (flops)")
for (path, base), count in registers.most_common(120):
    print(f"{count:7d}  {path}  {base}")
print(f"{sum(registers.values()):7d}  total")
