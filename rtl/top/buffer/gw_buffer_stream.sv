// Slot sequencer of one read or write stream. A granted cell waits DELAY cycles and then holds
// its lane for a number of slots, one SRAM column (one-hot over the 16) and row per slot,
// starting at the SRAM that the lane reaches first and stepping one SRAM on per slot. A slot
// whose SRAM holds no unit of the cell stays idle, and every access carries the cycles that its
// unit must wait to leave in order. The outputs hold the access for the next SRAM input registers.
module gw_buffer_stream #(
  parameter int DELAY = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_enable,

  input  logic        start,
  input  logic [9:0]  start_cell,
  input  logic [1:0]  start_rot,
  input  logic [1:0]  start_sram,
  input  logic [1:0]  start_units,
  input  logic [1:0]  start_slots,

  output logic [15:0] slot_column,
  output logic [7:0]  slot_row,
  output logic [2:0]  slot_wait
);

  logic [DELAY-1:0]       stage_valid;
  logic [DELAY-1:0][9:0]  stage_cell;
  logic [DELAY-1:0][1:0]  stage_rot;
  logic [DELAY-1:0][1:0]  stage_sram;
  logic [DELAY-1:0][1:0]  stage_units;
  logic [DELAY-1:0][1:0]  stage_slots;
  logic                   load;

  logic                   active;
  logic [1:0]             slots_left;
  logic [1:0]             slot_quad;
  logic [1:0]             slot_sram;
  logic [1:0]             slot_unit;
  logic [1:0]             slot_step;
  logic [1:0]             last_unit;
  logic [1:0]             slot_rot;

  logic                   next_active;
  logic [1:0]             next_quad;
  logic [1:0]             next_sram;
  logic [1:0]             next_unit;
  logic [1:0]             next_step;
  logic [1:0]             next_last;
  logic                   next_access;

  // grant delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= start;
      for (int k = 1; k < DELAY; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_cell[0] <= start_cell;
    stage_rot[0] <= start_rot;
    stage_sram[0] <= start_sram;
    stage_units[0] <= start_units;
    stage_slots[0] <= start_slots;
    for (int k = 1; k < DELAY; k++) begin
      stage_cell[k] <= stage_cell[k-1];
      stage_rot[k] <= stage_rot[k-1];
      stage_sram[k] <= stage_sram[k-1];
      stage_units[k] <= stage_units[k-1];
      stage_slots[k] <= stage_slots[k-1];
    end
  end

  assign load = stage_valid[DELAY-1];

  // next slot
  assign next_active = load | (active & (slots_left != 2'd0));
  assign next_quad = load ? stage_cell[DELAY-1][9:8] : slot_quad;
  assign next_sram = load ? stage_sram[DELAY-1] : slot_sram + 2'd1;
  assign next_unit = load ? stage_sram[DELAY-1] - stage_rot[DELAY-1] : slot_unit + 2'd1;
  assign next_step = load ? 2'd0 : slot_step + 2'd1;
  assign next_last = load ? stage_units[DELAY-1] : last_unit;
  assign next_access = next_active & (next_unit <= next_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slots_left <= '0;
      slot_column <= '0;
    end else begin
      active <= next_active;
      slots_left <= load ? stage_slots[DELAY-1] : slots_left - 2'(slots_left != 2'd0);
      slot_column <= next_access ? 16'(1) << {next_quad, next_sram} : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    slot_quad <= next_quad;
    slot_sram <= next_sram;
    slot_unit <= next_unit;
    slot_step <= next_step;
    last_unit <= next_last;
    slot_wait <= 3'd3 + 3'(next_unit) - 3'(next_step);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_row <= stage_cell[DELAY-1][7:0];
      slot_rot <= stage_rot[DELAY-1];
    end
  end

  // checks: cells never overlap, and unit u goes to SRAM (rot + u) mod 4
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !load || !active || (slots_left == 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) (slot_column == '0) || (slot_column == (16'(1) << {slot_quad, 2'(slot_rot + slot_unit)})));

endmodule
