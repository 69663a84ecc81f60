// Core side of the egress path. Units from the top land, with their cell's byte fixes
// already applied, in a twenty-unit buffer that the top fills against its own count of
// free places. One unit a cycle moves on into the egress FIFO, and each move pulses
// egr_unit_done. Unsupported Request completions wait in a four-entry queue and are
// sent between TLPs. While the port is held in reset the buffer and the queue are empty,
// every egr_* input is ignored and no done pulse goes out, since the top restarts its
// counts at 20 and 4.
module pp_core_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_held,
  input  logic         port_held_next,

  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic         egr_last,
  input  logic [1:0]   egr_dwords,
  input  logic         egr_cell_start,
  input  logic [2:0]   egr_fix_valid,
  input  logic [17:0]  egr_fix_offset,
  input  logic [23:0]  egr_fix_value,
  output logic         egr_unit_done,
  input  logic         egr_ur_valid,
  input  logic [15:0]  egr_ur_requester,
  input  logic [7:0]   egr_ur_tag,
  output logic         egr_ur_done,
  input  logic [2:0]   port_id,

  input  logic         fifo_full,
  output logic         fifo_push,
  output logic [130:0] fifo_wdata,
  output logic [4:0]   landing_gray
);

  localparam int LANDING_UNITS = 20;
  localparam int UR_ENTRIES = 4;

  // input registers
  logic         unit_valid_q;
  logic [127:0] unit_data_q;
  logic         unit_last_q;
  logic [1:0]   unit_dwords_q;
  logic         cell_start_q;
  logic [2:0]   fix_valid_q;
  logic [17:0]  fix_offset_q;
  logic [23:0]  fix_value_q;
  logic         ur_valid_q;
  logic [15:0]  ur_requester_q;
  logic [7:0]   ur_tag_q;
  logic [2:0]   port_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid_q <= 1'b0;
      ur_valid_q <= 1'b0;
      port_id_q <= '0;
    end else begin
      unit_valid_q <= egr_valid;
      ur_valid_q <= egr_ur_valid;
      port_id_q <= port_id;
    end
  end

  always_ff @(posedge clk) begin
    unit_data_q <= egr_data;
    unit_last_q <= egr_last;
    unit_dwords_q <= egr_dwords;
    cell_start_q <= egr_cell_start;
    fix_valid_q <= egr_fix_valid;
    fix_offset_q <= egr_fix_offset;
    fix_value_q <= egr_fix_value;
    ur_requester_q <= egr_ur_requester;
    ur_tag_q <= egr_ur_tag;
  end

  // byte fixes of the current cell
  logic [2:0]  cell_fix_valid;
  logic [17:0] cell_fix_offset;
  logic [23:0] cell_fix_value;
  logic [1:0]  cell_unit;

  logic unit_accept;
  logic ur_accept;

  assign unit_accept = unit_valid_q && !port_held;
  assign ur_accept = ur_valid_q && !port_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_fix_valid <= '0;
      cell_unit <= '0;
    end else if (unit_accept) begin
      cell_fix_valid <= cell_start_q ? fix_valid_q : cell_fix_valid;
      cell_unit <= cell_start_q ? 2'd1 : cell_unit + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_accept && cell_start_q) begin
      cell_fix_offset <= fix_offset_q;
      cell_fix_value <= fix_value_q;
    end
  end

  logic [2:0]   use_valid;
  logic [17:0]  use_offset;
  logic [23:0]  use_value;
  logic [1:0]   use_unit;
  logic [127:0] fix_mask;

  assign use_valid = cell_start_q ? fix_valid_q : cell_fix_valid;
  assign use_offset = cell_start_q ? fix_offset_q : cell_fix_offset;
  assign use_value = cell_start_q ? fix_value_q : cell_fix_value;
  assign use_unit = cell_start_q ? 2'd0 : cell_unit;

  always_comb begin
    fix_mask = '0;
    for (int fix = 0; fix < 3; fix++) begin
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        if (use_valid[fix] && use_offset[6*fix+4 +: 2] == use_unit
            && use_offset[6*fix +: 4] == 4'(byte_index)) begin
          fix_mask[8*byte_index +: 8] = fix_mask[8*byte_index +: 8] ^ use_value[8*fix +: 8];
        end
      end
    end
  end

  // Landing buffer with one-hot pointers. The read side is an AND-OR of the entries,
  // which maps far smaller than a binary multiplexer tree in this library.
  logic [LANDING_UNITS-1:0][130:0] landing;
  logic [LANDING_UNITS-1:0] landing_write;
  logic [LANDING_UNITS-1:0] landing_read;
  logic [4:0] landing_count;
  logic [4:0] landing_next;
  logic [130:0] arriving;
  logic         pass_unit;

  assign arriving = {unit_data_q ^ fix_mask, unit_last_q, unit_dwords_q};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LANDING_UNITS; entry++) begin
      if (unit_accept && !pass_unit && landing_write[entry]) begin
        landing[entry] <= arriving;
      end
    end
  end

  // UR queue
  logic [UR_ENTRIES-1:0][23:0] ur_queue;
  logic [1:0] ur_write;
  logic [1:0] ur_read;
  logic [2:0] ur_count;

  always_ff @(posedge clk) begin
    if (ur_accept) begin
      ur_queue[ur_write] <= {ur_requester_q, ur_tag_q};
    end
  end

  // Cpl with status UR. Requester and target ID are the request's, bus first (byte 4 and
  // byte 8), and the completer ID is bus port_id, device and function 0 (byte 10, byte 11).
  logic [23:0]  ur_head;
  logic [15:0]  ur_requester;
  logic [7:0]   ur_tag;
  logic [127:0] ur_completion;

  assign ur_head = ur_queue[ur_read];
  assign ur_requester = ur_head[23:8];
  assign ur_tag = ur_head[7:0];
  assign ur_completion = {32'd0,
                          8'd0, {5'd0, port_id_q},
                          ur_requester[15:8], ur_requester[7:0],
                          8'h01, ur_tag,
                          ur_requester[15:8], ur_requester[7:0],
                          8'd0, 8'd0, 8'd0, gw_pkg::TYPE_CPL};

  // output selection
  logic [130:0] head;
  logic         in_tlp;
  logic         send_ur;
  logic         send_unit;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < LANDING_UNITS; entry++) begin
      head = head | (landing[entry] & {131{landing_read[entry]}});
    end
  end

  // A unit that finds the landing buffer empty goes straight on into the egress FIFO, so its
  // place is reported free one cycle sooner.
  assign send_ur = !port_held && !fifo_full && !in_tlp && ur_count != 3'd0;
  assign send_unit = !port_held && !fifo_full && !send_ur && landing_count != 5'd0;
  assign pass_unit = unit_accept && !fifo_full && !send_ur && landing_count == 5'd0;

  assign fifo_push = send_ur || send_unit || pass_unit;
  assign fifo_wdata = send_ur ? {ur_completion, 1'b1, 2'd3}
                    : send_unit ? head
                    : arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tlp <= 1'b0;
    end else if (port_held) begin
      in_tlp <= 1'b0;
    end else if (send_unit) begin
      in_tlp <= !head[2];
    end else if (pass_unit) begin
      in_tlp <= !unit_last_q;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_write <= LANDING_UNITS'(1);
      landing_read <= LANDING_UNITS'(1);
      landing_count <= '0;
      ur_write <= '0;
      ur_read <= '0;
      ur_count <= '0;
    end else if (port_held) begin
      landing_write <= LANDING_UNITS'(1);
      landing_read <= LANDING_UNITS'(1);
      landing_count <= '0;
      ur_write <= '0;
      ur_read <= '0;
      ur_count <= '0;
    end else begin
      if (unit_accept && !pass_unit) begin
        landing_write <= {landing_write[LANDING_UNITS-2:0], landing_write[LANDING_UNITS-1]};
      end
      if (send_unit) begin
        landing_read <= {landing_read[LANDING_UNITS-2:0], landing_read[LANDING_UNITS-1]};
      end
      landing_count <= landing_next;
      if (ur_accept) begin
        ur_write <= ur_write + 2'd1;
      end
      if (send_ur) begin
        ur_read <= ur_read + 2'd1;
      end
      ur_count <= ur_count + {2'd0, ur_accept} - {2'd0, send_ur};
    end
  end

  assign landing_next = landing_count + {4'd0, unit_accept && !pass_unit} - {4'd0, send_unit};

  // Gray copy of the landing count for the start gate on pclk. It is loaded from the next
  // count, so it moves on the same edge as the egress FIFO's write pointer, and a unit that
  // moves into the FIFO is never counted in both places for long.
  always_ff @(posedge clk) begin
    if (!rst_n || port_held) begin
      landing_gray <= '0;
    end else begin
      landing_gray <= landing_next ^ (landing_next >> 1);
    end
  end

  // A move in the cycle before port_held rises would pulse in the first held cycle, after
  // the top has reset its counts, so the pulses are masked with the held flag's next value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_unit_done <= 1'b0;
      egr_ur_done <= 1'b0;
    end else begin
      egr_unit_done <= (send_unit || pass_unit) && !port_held_next;
      egr_ur_done <= send_ur && !port_held_next;
    end
  end

endmodule
