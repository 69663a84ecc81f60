// Core side of the ingress path. Units from the ingress FIFO collect in an eight-unit ring,
// and a cell is announced on ing_cell_* only once its last unit is in, so a granted cell
// always leaves on consecutive cycles. Each registered ing_grant sends the oldest announced
// cell, unit 0 in the same cycle into the output register. A verdict is held until every
// complete cell ahead of it has been driven. Units behind it keep flowing into the ring and
// their cells are announced at once; the top tells them from the cells of the verdict's flit
// by their flit tag. A bad verdict drops the cell still being assembled, because the receive
// path sends its kept units again. No pulse goes out while the port is held in reset.
module pp_core_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_held,

  input  logic         fifo_empty,
  input  logic [140:0] fifo_rdata,
  output logic         fifo_pop,

  output logic         ing_cell_valid,
  output logic [1:0]   ing_cell_units,
  output logic         ing_cell_first,
  output logic         ing_cell_last,
  output logic [4:0]   ing_cell_seq,
  output logic         ing_cell_ckpt,
  output logic         ing_cell_flit,
  output logic         ing_cell_resent,
  input  logic         ing_grant,
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic         ing_verdict_valid,
  output logic [105:0] ing_verdict_word
);

  // FIFO entry fields
  logic         entry_verdict;
  logic [127:0] entry_data;
  logic         entry_first;
  logic         entry_last;
  logic [4:0]   entry_seq;
  logic         entry_ckpt;
  logic         entry_flit;
  logic         entry_resent;

  assign entry_verdict = fifo_rdata[140];
  assign entry_data = fifo_rdata[139:12];
  assign entry_first = fifo_rdata[11];
  assign entry_last = fifo_rdata[10];
  assign entry_seq = fifo_rdata[7:3];
  assign entry_ckpt = fifo_rdata[2];
  assign entry_flit = fifo_rdata[1];
  assign entry_resent = fifo_rdata[0];

  // The dword count only matters to the top, which reads it from the header.
  logic unused_dwords;

  assign unused_dwords = ^fifo_rdata[9:8];

  // grant input register
  logic grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= ing_grant;
    end
  end

  // state
  localparam int SLOTS = 5;

  logic [7:0][127:0] ring;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [7:0] read_select;
  logic [1:0] fill_count;
  logic       fill_first;
  logic [4:0] fill_seq;
  logic       fill_ckpt;
  logic       fill_resent;
  logic [1:0] drive_left;
  logic       driving;
  logic [2:0] owed_cells;
  logic       verdict_held;
  logic [2:0] verdict_ahead;

  // Complete cells not yet granted, oldest in slot 0. The info holds units - 1, first,
  // last, seq, ckpt, flit and resent. Valid and announced slots each form a run from slot 0.
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_announced;
  logic [SLOTS-1:0][11:0] slot_info;

  // drive
  logic start_drive;
  logic drive_unit;
  logic drive_done;

  assign start_drive = grant_q && slot_valid[0] && slot_announced[0] && !driving;
  assign drive_unit = start_drive || driving;
  assign drive_done = start_drive ? (slot_info[0][11:10] == 2'd0) : (driving && drive_left == 2'd0);

  // accept
  logic [3:0] occupancy;
  logic       unit_ends_cell;
  logic       take_unit;
  logic       take_verdict;
  logic       verdict_bad;
  logic       stale_fill;
  logic       drop_fill;
  logic       complete;
  logic       verdict_release;

  // A full ring still takes a unit in a cycle that drives one out, into the entry being read,
  // and a cell may complete into the last slot while slot 0 starts its drive. Without this the
  // announce and grant loop of four-unit cells runs one cycle short of a unit a cycle.
  assign occupancy = write_pointer - read_pointer;
  assign unit_ends_cell = entry_last || fill_count == 2'd3;
  assign take_unit = !fifo_empty && !entry_verdict && (occupancy != 4'd8 || drive_unit)
                     && !(unit_ends_cell && slot_valid[SLOTS-1] && !start_drive) && !stale_fill;
  assign take_verdict = !fifo_empty && entry_verdict && !verdict_held;
  assign verdict_bad = !entry_data[0];

  // A TLP that starts while a cell is being assembled means that the data link restarted in
  // the middle of a TLP. The partial cell is dropped first and the unit taken a cycle later.
  assign stale_fill = !fifo_empty && !entry_verdict && entry_first && fill_count != 2'd0;
  assign drop_fill = take_verdict && verdict_bad || stale_fill;
  assign fifo_pop = take_unit || take_verdict;
  assign complete = take_unit && unit_ends_cell;
  assign verdict_release = verdict_held && verdict_ahead == 3'd0;

  // info of the cell completing now
  logic [11:0] complete_info;

  assign complete_info = (fill_count == 2'd0)
                         ? {fill_count, entry_first, entry_last, entry_seq, entry_ckpt, entry_flit,
                            entry_resent}
                         : {fill_count, fill_first, entry_last, fill_seq, fill_ckpt || entry_ckpt,
                            entry_flit, fill_resent};

  // announcement, at most one a cycle and in order
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] announce_slot;
  logic             announce_direct;
  logic             announce;
  logic [11:0]      announce_info;

  assign waiting = slot_valid & ~slot_announced;
  assign announce_slot = waiting & ~(waiting - SLOTS'(1));
  assign announce_direct = complete && waiting == '0;
  assign announce = waiting != '0 || announce_direct;

  always_comb begin
    announce_info = complete_info;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (announce_slot[slot]) begin
        announce_info = slot_info[slot];
      end
    end
  end

  // Slot 0 leaves when its drive starts, then the new cell is appended.
  logic [SLOTS-1:0]       kept_valid;
  logic [SLOTS-1:0]       kept_announced;
  logic [SLOTS-1:0][11:0] kept_info;
  logic [SLOTS-1:0]       append;

  always_comb begin
    if (start_drive) begin
      kept_valid = slot_valid >> 1;
      kept_announced = (slot_announced | announce_slot) >> 1;
      kept_info = slot_info >> 12;
    end else begin
      kept_valid = slot_valid;
      kept_announced = slot_announced | announce_slot;
      kept_info = slot_info;
    end
  end

  assign append = {SLOTS{complete}} & ~kept_valid & {kept_valid[SLOTS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_announced <= '0;
      slot_info <= '0;
    end else begin
      slot_valid <= kept_valid | append;
      slot_announced <= kept_announced | (append & {SLOTS{announce_direct}});
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (append[slot]) begin
          slot_info[slot] <= complete_info;
        end else begin
          slot_info[slot] <= kept_info[slot];
        end
      end
    end
  end

  // ring
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (take_unit && write_pointer[2:0] == 3'(entry)) begin
        ring[entry] <= entry_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= 8'd1;
    end else begin
      if (drop_fill) begin
        write_pointer <= write_pointer - {2'd0, fill_count};
      end else if (take_unit) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (drive_unit) begin
        read_pointer <= read_pointer + 4'd1;
        read_select <= {read_select[6:0], read_select[7]};
      end
    end
  end

  // cell being assembled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_first <= 1'b0;
      fill_seq <= '0;
      fill_ckpt <= 1'b0;
      fill_resent <= 1'b0;
    end else if (drop_fill) begin
      fill_count <= '0;
    end else if (take_unit) begin
      fill_count <= unit_ends_cell ? 2'd0 : fill_count + 2'd1;
      if (fill_count == 2'd0) begin
        fill_first <= entry_first;
        fill_seq <= entry_seq;
        fill_ckpt <= entry_ckpt;
        fill_resent <= entry_resent;
      end else begin
        fill_ckpt <= fill_ckpt || entry_ckpt;
      end
    end
  end

  // driving
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      driving <= 1'b0;
      drive_left <= '0;
    end else if (start_drive) begin
      driving <= slot_info[0][11:10] != 2'd0;
      drive_left <= slot_info[0][11:10] - 2'd1;
    end else if (driving) begin
      driving <= drive_left != 2'd0;
      drive_left <= drive_left - 2'd1;
    end
  end

  // complete cells whose last unit has not been driven yet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_cells <= '0;
    end else begin
      owed_cells <= owed_cells + 3'(complete) - 3'(drive_done);
    end
  end

  // verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_held <= 1'b0;
      verdict_ahead <= '0;
    end else if (take_verdict) begin
      verdict_held <= 1'b1;
      verdict_ahead <= owed_cells - 3'(drive_done);
    end else begin
      if (verdict_release) begin
        verdict_held <= 1'b0;
      end
      if (drive_done && verdict_ahead != 3'd0) begin
        verdict_ahead <= verdict_ahead - 3'd1;
      end
    end
  end

  // output registers
  logic [127:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < 8; entry++) begin
      ring_head = ring_head | (ring[entry] & {128{read_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_valid <= 1'b0;
      ing_cell_valid <= 1'b0;
      ing_verdict_valid <= 1'b0;
    end else begin
      ing_valid <= drive_unit && !port_held;
      ing_cell_valid <= announce && !port_held;
      ing_verdict_valid <= verdict_release && !port_held;
    end
  end

  always_ff @(posedge clk) begin
    if (drive_unit) begin
      ing_data <= ring_head;
    end
    if (announce) begin
      {ing_cell_units, ing_cell_first, ing_cell_last, ing_cell_seq, ing_cell_ckpt, ing_cell_flit,
       ing_cell_resent} <= announce_info;
    end
    // The word goes out as soon as the verdict is taken, and only the valid waits.
    if (take_verdict) begin
      ing_verdict_word <= entry_data[105:0];
    end
  end

endmodule
