// How late the top sends each unit of a TLP into one partition, against a model of its landing count

`timescale 1ns/1ps

module tb_egress_monitor (
  input int           port_id,
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         port_reset,
  input logic         valid,
  input logic [31:0]  header,
  input logic         last,
  input logic         cell_start,
  input logic         unit_done
);
  /* verilator no_inline_module */
  import bench_pkg::*;
  import egress_pace_pkg::*;

  localparam int LANDING_PLACES = 20;
  localparam int BOUND_CYCLES = 3;

  // The model runs in the cycles of egr_valid. A place that egr_unit_done returns in cycle t counts
  // for a cell whose first unit comes from t + 13 on: two registers into the top's count, a cycle
  // to decide and one to grant, and 10 from the grant to egr_valid. The top has been seen to start a
  // cell at exactly t + 13 on the last place that it needed, and never earlier.
  localparam int RETURN_TO_UNIT = 13;
  localparam int HISTORY = 64;

  bit returned [HISTORY];
  longint cycle;
  int free_places;

  // TLP in progress
  bit open;
  longint first_cycle;
  int units;
  int unit_index;
  int cells_granted;
  int waited;
  int tlp_worst;
  bit tlp_reported;

  function automatic int cell_units(int index);
    return (units - 4 * index < 4) ? units - 4 * index : 4;
  endfunction

  function automatic void model_fault(string message);
    model_faults++;
    if (model_faults <= 4) note($sformatf("EGRESS MODEL port %0d: %s", port_id, message));
  endfunction

  function automatic void close_tlp();
    open = 0;
    if (tlp_worst > port_worst[port_id]) port_worst[port_id] = tlp_worst;
  endfunction

  // A port reset sets the top's count back to 20 and ends the TLP in progress
  function automatic void clear();
    for (int i = 0; i < HISTORY; i++) returned[i] = 0;
    free_places = LANDING_PLACES;
    if (open) close_tlp();
  endfunction

  function automatic void take_unit();
    int lateness;
    int data_bytes;
    if (!open) begin
      if (!cell_start) begin
        model_fault($sformatf("unit without a cell start at %0d ns", int'($realtime)));
        return;
      end
      data_bytes = data_bytes_of(header[7:0], int'({header[25:24], header[23:16]}));
      units = (16 + data_bytes + 15) / 16;
      open = 1;
      first_cycle = cycle;
      unit_index = 0;
      cells_granted = 0;
      waited = 0;
      tlp_worst = 0;
      tlp_reported = 0;
    end
    if (cell_start != (unit_index % 4 == 0))
      model_fault($sformatf("unit %0d of %0d with cell start %0b at %0d ns", unit_index, units, cell_start, int'($realtime)));

    if (cell_start) begin
      if (free_places < cell_units(cells_granted))
        model_fault($sformatf("cell of %0d units started with %0d free places at %0d ns", cell_units(cells_granted),
                              free_places, int'($realtime)));
      free_places -= cell_units(cells_granted);
      cells_granted++;
    end

    lateness = int'(cycle - first_cycle) - unit_index - waited;
    if (lateness > tlp_worst) tlp_worst = lateness;
    if (lateness > BOUND_CYCLES) begin
      late_units++;
      if (!tlp_reported && late_shown < 8) begin
        late_shown++;
        $display("EGRESS LATE port %0d unit %0d lateness %0d at %0d ns", port_id, unit_index, lateness, int'($realtime));
      end
      tlp_reported = 1;
    end

    if (last != (unit_index == units - 1))
      model_fault($sformatf("unit %0d of %0d with last %0b at %0d ns", unit_index, units, last, int'($realtime)));
    unit_index++;
    if (last || unit_index == units) close_tlp();
  endfunction

  initial begin
    cycle = 0;
    open = 0;
    clear();
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n || port_reset) begin
      clear();
    end else begin
      free_places += returned[(cycle + HISTORY - RETURN_TO_UNIT) % HISTORY];
      returned[cycle % HISTORY] = unit_done;
      if (free_places > LANDING_PLACES) model_fault($sformatf("%0d free places at %0d ns", free_places, int'($realtime)));
      if (valid) take_unit();

      // Nothing sent in this cycle, and the count does not cover the next cell
      if (open && !valid && cells_granted * 4 < units && free_places < cell_units(cells_granted)) waited++;
    end
  end

endmodule
