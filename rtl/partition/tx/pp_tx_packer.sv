// The packer realigns egress FIFO units into the dwords of flit beats. Up to seven dwords
// wait in the held buffer, and the unit register in front of it is merged in the cycle it
// is taken, so a beat can use a unit that has just arrived. A TLP starts only when the rest
// of it, or the next four of its units, are in hand in the egress FIFO or the landing buffer,
// and beats are padded with NOP dwords until then, as at a TLP end. Inside a TLP a beat that lacks data is not ready,
// and the flit builder waits for the rest of the TLP. A data link reset empties the packer,
// and every unit is then dropped until the link is up and the TLP being dropped has ended.
// The partner expects a TLP start after the restart, and the egress FIFO keeps moving while
// the link is down, so the top can finish a TLP that it had started.
module pp_tx_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         link_up,

  input  logic         fifo_empty,
  input  logic [130:0] fifo_rdata,
  output logic         fifo_pop,
  input  logic [4:0]   fifo_level,

  input  logic         request,
  input  logic         three_dwords,
  output logic         has_data,
  output logic         tlp_open,
  output logic         beat_ready,
  output logic [127:0] beat_data
);

  localparam int HELD_DWORDS = 7;
  localparam int START_UNITS = 4;

  // egress FIFO entry fields
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic [2:0]   fifo_dwords;

  assign fifo_data = fifo_rdata[130:3];
  assign fifo_last = fifo_rdata[2];
  assign fifo_dwords = {1'b0, fifo_rdata[1:0]} + 3'd1;

  // state
  logic [HELD_DWORDS-1:0][31:0] held;
  logic [2:0]   held_count;
  logic         tail_open;
  logic         unit_valid;
  logic [127:0] unit_data;
  logic [2:0]   unit_dwords;
  logic         unit_last;
  logic         dropping;
  logic         drop_inside;
  logic         after_end;
  logic         unit_first;
  logic [3:0]   unit_start_need;
  logic         start_ready;

  // merge of held dwords and the unit
  logic [2:0]  need;
  logic        take_unit;
  logic [3:0]  merged_count;
  logic        ends_open;
  logic        consume;
  logic [2:0]  shift;
  logic [10:0][31:0] merged;

  assign need = !request ? 3'd0 : three_dwords ? 3'd3 : 3'd4;
  assign take_unit = unit_valid && start_ready && ({1'b0, held_count} <= 4'd3 + {1'b0, need});
  assign merged_count = {1'b0, held_count} + (take_unit ? {1'b0, unit_dwords} : 4'd0);
  assign ends_open = take_unit ? !unit_last : tail_open;
  assign beat_ready = (merged_count >= {1'b0, need}) || !ends_open;
  assign consume = request && beat_ready;
  assign shift = consume ? need : 3'd0;

  // Every choice below is one-hot, so the merge is built as an AND-OR.
  logic [7:0] count_is;

  always_comb begin
    for (int count = 0; count < 8; count++) begin
      count_is[count] = held_count == 3'(count);
    end
  end

  always_comb begin
    for (int slot = 0; slot < 11; slot++) begin
      merged[slot] = '0;
      if (slot < HELD_DWORDS) begin
        merged[slot] = held[slot] & {32{int'(held_count) > slot}};
      end
      for (int position = 0; position < 4; position++) begin
        if (slot - position >= 0 && slot - position < 8) begin
          merged[slot] = merged[slot] | (unit_data[32*position +: 32] & {32{count_is[slot-position]}});
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      beat_data[32*slot +: 32] = (slot < int'(merged_count)) ? merged[slot] : 32'd0;
    end
  end

  assign has_data = unit_valid || held_count != 3'd0;
  assign tlp_open = tail_open;

  // unit register
  assign fifo_pop = !flush && !fifo_empty && (dropping || !unit_valid || take_unit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= 1'b0;
      dropping <= 1'b0;
      drop_inside <= 1'b0;
    end else if (flush) begin
      unit_valid <= 1'b0;
      dropping <= 1'b1;
      drop_inside <= unit_valid ? !unit_last : tail_open;
    end else if (dropping) begin
      if (fifo_pop) begin
        drop_inside <= !fifo_last;
      end
      dropping <= !(link_up && (fifo_pop ? fifo_last : !drop_inside));
    end else if (fifo_pop) begin
      unit_valid <= 1'b1;
    end else if (take_unit) begin
      unit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && !dropping) begin
      unit_data <= fifo_data;
      unit_dwords <= fifo_dwords;
      unit_last <= fifo_last;
      unit_first <= after_end;
    end
  end

  // TLP start gate. The units in hand let the link ride out late cells from the top. A
  // header needs the rest of its TLP, up to START_UNITS units, behind it; the count comes
  // from its type and Length (16-byte header, data in whole units). fifo_level counts the
  // units in the egress FIFO and the landing buffer, so a start does not wait for units
  // that the FIFO's pointer crossing still hides. The level seen at a pop still counts the
  // popped unit, and a FIFO head that ends the TLP also lets it start. The gate is
  // registered to keep it off the merge, which is safe because nothing leaves the FIFO
  // while a start waits.
  logic [7:0]  head_type;
  logic [9:0]  head_length;
  logic [10:0] head_data_dwords;
  logic [3:0]  head_start_need;

  assign head_type = fifo_data[7:0];
  assign head_length = {fifo_data[25:24], fifo_data[23:16]};

  always_comb begin
    case (head_type)
      gw_pkg::TYPE_MWR, gw_pkg::TYPE_CPLD: head_data_dwords = (head_length == 10'd0) ? 11'd1024 : {1'b0, head_length};
      gw_pkg::TYPE_CFGWR: head_data_dwords = 11'd1;
      default: head_data_dwords = 11'd0;
    endcase
  end

  assign head_start_need = (head_data_dwords > 11'(4 * (START_UNITS - 1))) ? 4'(START_UNITS)
                         : 4'((head_data_dwords + 11'd3) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      after_end <= 1'b1;
    end else if (fifo_pop && !dropping) begin
      after_end <= fifo_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && !dropping) begin
      unit_start_need <= head_start_need;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
    end else if (fifo_pop && !dropping) begin
      start_ready <= !after_end || fifo_last || fifo_level > 5'(head_start_need);
    end else begin
      start_ready <= !unit_first || unit_last || fifo_level >= 5'(unit_start_need)
                   || (!fifo_empty && fifo_last);
    end
  end

  // held dwords
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 3'd0;
      tail_open <= 1'b0;
    end else if (flush) begin
      held_count <= 3'd0;
      tail_open <= 1'b0;
    end else begin
      if (consume && merged_count < {1'b0, need}) begin
        held_count <= 3'd0;
      end else begin
        held_count <= 3'(merged_count - {1'b0, shift});
      end
      tail_open <= ends_open;
    end
  end

  logic shift_none;
  logic shift_three;
  logic shift_four;

  assign shift_none = shift == 3'd0;
  assign shift_three = shift == 3'd3;
  assign shift_four = shift == 3'd4;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HELD_DWORDS; slot++) begin
      held[slot] <= (merged[slot] & {32{shift_none}})
                  | (merged[slot + 3] & {32{shift_three}})
                  | (merged[slot + 4] & {32{shift_four}});
    end
  end

endmodule
