// Read engine of one egress port. On rd_start it follows the TLP's cells through their
// descriptors, one descriptor ahead of the buffer reads, and reads each cell once the landing
// buffer has room for it. Discarded TLPs are freed without reading. Each cell goes out with its
// byte fixes on its first unit and is freed after its last unit, and when the queue holds more,
// the next TLP's first descriptor is fetched so that its answer goes out before the departure.
module gw_egress_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_reset,

  // queue control
  input  logic             rd_start,
  input  logic [9:0]       rd_cell,
  input  logic             rd_discard,
  input  logic             rd_want_next,
  output logic             depart_valid,
  output logic [2:0]       depart_ingress,
  output logic [1:0]       depart_class,
  output logic [8:0]       depart_credits,
  output logic             next_valid,
  output logic [9:0]       next_cell,
  output logic [8:0]       next_credits,
  output logic [7:0]       next_behind_np,
  output logic [7:0]       next_behind_c,

  // shared buffer
  output logic             rd_req,
  output logic [9:0]       rd_req_cell,
  output logic [1:0]       rd_req_rot,
  output logic [1:0]       rd_req_units,
  input  logic             rd_grant,
  input  logic [127:0]     rd_data,
  input  logic             rd_data_valid,
  output logic             free_valid,
  output logic [9:0]       free_cell,
  input  logic             free_ready,

  // descriptor store
  output logic             desc_read_valid,
  output logic [9:0]       desc_read_cell,
  input  logic             desc_read_ack,
  input  logic             desc_read_data_valid,
  input  logic [59:0]      desc_read_data,

  // byte-fix table
  output logic             fix_lookup_valid,
  output logic [3:0]       fix_lookup_entry,
  input  logic             fix_lookup_ack,
  input  logic [44:0]      fix_lookup_value,
  output logic [15:0]      fix_release,

  // partition
  output logic             egr_valid,
  output logic [127:0]     egr_data,
  output logic             egr_first,
  output logic             egr_last,
  output logic [1:0]       egr_dwords,
  output logic             egr_cell_start,
  output logic [2:0]       egr_fix_valid,
  output logic [17:0]      egr_fix_offset,
  output logic [23:0]      egr_fix_value,
  input  logic             egr_unit_done
);

  localparam int LANDING_UNITS = 12;
  localparam int FREE_DEPTH = 4;

  typedef enum logic [1:0] {
    KIND_FETCH,
    KIND_LAST,
    KIND_HEAD
  } read_kind_t;

  typedef struct packed {
    logic [9:0] address;
    logic [1:0] rot;
    logic [1:0] units;
    logic       first;
    logic       last;
    logic [4:0] fix;
  } cell_desc_t;

  typedef struct packed {
    logic [9:0] address;
    logic [1:0] units;
    logic       first;
    logic       last;
    logic [4:0] fix;
  } flight_t;

  // input register
  logic unit_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_done_q <= 1'b0;
    end else begin
      unit_done_q <= egr_unit_done;
    end
  end

  // descriptor word fields
  logic [9:0]  word_next;
  logic [1:0]  word_rot;
  logic [1:0]  word_units;
  logic        word_last;
  logic [4:0]  word_fix;
  logic [2:0]  word_ingress;
  logic [8:0]  word_credits;
  logic [1:0]  word_class;
  logic [7:0]  word_behind_np;
  logic [7:0]  word_behind_c;
  logic [9:0]  word_last_cell;

  assign word_next = desc_read_data[9:0];
  assign word_rot = desc_read_data[11:10];
  assign word_units = desc_read_data[13:12];
  assign word_last = desc_read_data[14];
  assign word_fix = desc_read_data[19:15];
  assign word_ingress = desc_read_data[22:20];
  assign word_credits = desc_read_data[31:23];
  assign word_class = desc_read_data[33:32];
  assign word_behind_np = desc_read_data[41:34];
  assign word_behind_c = desc_read_data[49:42];
  assign word_last_cell = desc_read_data[59:50];

  // TLP in hand
  logic        active_q;
  logic        discard_q;
  logic        want_next_q;
  logic        read_done_q;
  logic        discard;

  assign discard = discard_q || port_reset;

  // descriptor reads, one request register shared by the fetch of cells and the next TLP
  logic        read_valid_q;
  logic [9:0]  read_cell_q;
  read_kind_t  read_kind_q;
  logic        return_valid;
  read_kind_t  return_kind_q;
  logic [9:0]  return_cell_q;
  logic        read_free;

  assign read_free = !read_valid_q || desc_read_ack;
  assign return_valid = desc_read_data_valid;

  always_ff @(posedge clk) begin
    if (desc_read_ack) begin
      return_kind_q <= read_kind_q;
      return_cell_q <= read_cell_q;
    end
  end

  // cell fetch
  logic        fetch_pending_q;
  logic        fetch_first_q;
  logic [9:0]  fetch_cell_q;
  logic        fetch_busy_q;
  logic        fetch_now;
  logic        fetch_return;
  logic        first_return;
  logic [1:0]  desc_count;
  cell_desc_t  desc_head;
  cell_desc_t  desc_in;
  logic        desc_pop;
  logic        desc_empty;

  assign fetch_return = return_valid && return_kind_q == KIND_FETCH;
  assign first_return = fetch_return && fetch_first_q;

  // next TLP
  typedef enum logic [2:0] {
    NEXT_IDLE,
    NEXT_WAIT_FIRST,
    NEXT_READ_LAST,
    NEXT_WAIT_LAST,
    NEXT_READ_HEAD,
    NEXT_WAIT_HEAD,
    NEXT_DONE
  } next_state_t;

  next_state_t next_state_q;
  logic [9:0]  next_target_q;
  logic        next_read;
  logic        depart_now;

  assign next_read = next_state_q == NEXT_READ_LAST || next_state_q == NEXT_READ_HEAD;
  assign fetch_now = fetch_pending_q && !fetch_busy_q && desc_count != 2'd2 && !next_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else if (read_free) begin
      read_valid_q <= next_read || fetch_now;
      if (next_read) begin
        read_cell_q <= next_target_q;
        read_kind_q <= next_state_q == NEXT_READ_LAST ? KIND_LAST : KIND_HEAD;
      end else begin
        read_cell_q <= fetch_cell_q;
        read_kind_q <= KIND_FETCH;
      end
    end
  end

  assign desc_read_valid = read_valid_q;
  assign desc_read_cell = read_cell_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending_q <= 1'b0;
      fetch_busy_q <= 1'b0;
      fetch_first_q <= 1'b0;
    end else begin
      if (rd_start) begin
        fetch_pending_q <= 1'b1;
        fetch_first_q <= 1'b1;
        fetch_cell_q <= rd_cell;
      end else if (fetch_return) begin
        fetch_first_q <= 1'b0;
        fetch_pending_q <= !word_last;
        fetch_cell_q <= word_next;
      end else if (read_free && fetch_now) begin
        fetch_pending_q <= 1'b0;
      end

      if (read_free && fetch_now) begin
        fetch_busy_q <= 1'b1;
      end else if (fetch_return) begin
        fetch_busy_q <= 1'b0;
      end
    end
  end

  assign desc_in.address = return_cell_q;
  assign desc_in.rot = word_rot;
  assign desc_in.units = word_units;
  assign desc_in.first = fetch_first_q;
  assign desc_in.last = word_last;
  assign desc_in.fix = word_fix;

  gw_engine_fifo #(
    .WIDTH ($bits(cell_desc_t)),
    .DEPTH (2)
  ) u_desc_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fetch_return),
    .push_data (desc_in),
    .pop       (desc_pop),
    .head      (desc_head),
    .count     (desc_count)
  );

  assign desc_empty = desc_count == '0;

  // TLP record from its first descriptor
  logic [2:0] tlp_ingress_q;
  logic [1:0] tlp_class_q;
  logic [8:0] tlp_credits_q;

  always_ff @(posedge clk) begin
    if (first_return) begin
      tlp_ingress_q <= word_ingress;
      tlp_class_q <= word_class;
      tlp_credits_q <= word_credits;
    end
  end

  // next TLP: the last cell's link, then that TLP's first descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_state_q <= NEXT_IDLE;
      next_valid <= 1'b0;
    end else begin
      next_valid <= 1'b0;
      case (next_state_q)
        NEXT_IDLE: begin
          if (rd_start && rd_want_next) begin
            next_state_q <= NEXT_WAIT_FIRST;
          end
        end
        NEXT_WAIT_FIRST: begin
          if (first_return) begin
            next_state_q <= word_last ? NEXT_READ_HEAD : NEXT_READ_LAST;
            next_target_q <= word_last ? word_next : word_last_cell;
          end
        end
        NEXT_READ_LAST: begin
          if (read_free) begin
            next_state_q <= NEXT_WAIT_LAST;
          end
        end
        NEXT_WAIT_LAST: begin
          if (return_valid && return_kind_q == KIND_LAST) begin
            next_state_q <= NEXT_READ_HEAD;
            next_target_q <= word_next;
          end
        end
        NEXT_READ_HEAD: begin
          if (read_free) begin
            next_state_q <= NEXT_WAIT_HEAD;
          end
        end
        NEXT_WAIT_HEAD: begin
          if (return_valid && return_kind_q == KIND_HEAD) begin
            next_state_q <= NEXT_DONE;
            next_valid <= 1'b1;
            next_cell <= next_target_q;
            next_credits <= word_credits;
            next_behind_np <= word_behind_np;
            next_behind_c <= word_behind_c;
          end
        end
        NEXT_DONE: begin
          if (depart_now) begin
            next_state_q <= NEXT_IDLE;
          end
        end
        default: begin
          next_state_q <= NEXT_IDLE;
        end
      endcase
    end
  end

  // byte fixes of the cell about to be read, one fixed cell in flight at a time
  logic        fix_held_q;
  logic [44:0] fix_value_q;
  logic        fix_for_head_q;
  logic        fix_needed;
  logic        fix_used;

  assign fix_needed = !desc_empty && !discard && desc_head.fix[4] && !fix_for_head_q;
  assign fix_lookup_valid = fix_needed && !fix_held_q;
  assign fix_lookup_entry = desc_head.fix[3:0];

  // landing buffer and free queue
  logic [3:0]  landing_free_q;
  logic [2:0]  flight_count;
  logic [2:0]  free_count;
  logic        free_push;
  logic [9:0]  free_push_cell;
  logic        room;
  logic [2:0]  units;

  assign units = 3'(desc_head.units) + 3'd1;
  assign room = 3'(free_count) + 3'(flight_count) < 3'(FREE_DEPTH);

  // buffer read requests
  flight_t    flight_in;
  flight_t    flight_head;
  logic       flight_pop;
  logic [1:0] unit_q;
  logic       unit_last;
  logic rd_req_q;
  logic raise;
  logic discard_free;

  assign raise = !rd_req_q
              && !desc_empty
              && !discard
              && room
              && (!desc_head.fix[4] || fix_for_head_q)
              && 5'(landing_free_q) + 5'(unit_done_q) >= 5'(units);
  assign discard_free = !desc_empty && discard && room && !rd_req_q && !flight_pop;
  assign desc_pop = rd_grant || discard_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_q <= 1'b0;
    end else if (rd_req_q) begin
      if (rd_grant) begin
        rd_req_q <= 1'b0;
      end
    end else if (raise) begin
      rd_req_q <= 1'b1;
      rd_req_cell <= desc_head.address;
      rd_req_rot <= desc_head.rot;
      rd_req_units <= desc_head.units;
    end
  end

  assign rd_req = rd_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_held_q <= 1'b0;
      fix_for_head_q <= 1'b0;
    end else begin
      if (fix_lookup_valid && fix_lookup_ack) begin
        fix_held_q <= 1'b1;
        fix_for_head_q <= 1'b1;
      end else if (fix_used) begin
        fix_held_q <= 1'b0;
      end
      if (rd_grant) begin
        fix_for_head_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fix_lookup_valid && fix_lookup_ack) begin
      fix_value_q <= fix_lookup_value;
    end
  end

  // reads in flight

  assign flight_in.address = desc_head.address;
  assign flight_in.units = desc_head.units;
  assign flight_in.first = desc_head.first;
  assign flight_in.last = desc_head.last;
  assign flight_in.fix = desc_head.fix;

  gw_engine_fifo #(
    .WIDTH ($bits(flight_t)),
    .DEPTH (4)
  ) u_flight_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rd_grant),
    .push_data (flight_in),
    .pop       (flight_pop),
    .head      (flight_head),
    .count     (flight_count)
  );

  assign unit_last = unit_q == flight_head.units;
  assign flight_pop = rd_data_valid && unit_last;
  assign fix_used = rd_data_valid && unit_q == '0 && flight_head.fix[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_q <= '0;
    end else if (rd_data_valid) begin
      unit_q <= unit_last ? 2'd0 : unit_q + 2'd1;
    end
  end

  // data never comes without a read in flight
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_data_valid && flight_count == '0));
    end
  end

  // output registers
  logic [1:0] last_dwords_q;
  logic [1:0] header_dwords;

  assign header_dwords = rd_data[6] ? rd_data[17:16] - 2'd1 : 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_first <= 1'b0;
      egr_last <= 1'b0;
      egr_cell_start <= 1'b0;
      egr_fix_valid <= '0;
    end else begin
      egr_valid <= rd_data_valid;
      egr_first <= rd_data_valid && flight_head.first && unit_q == '0;
      egr_last <= rd_data_valid && flight_head.last && unit_last;
      egr_cell_start <= rd_data_valid && unit_q == '0;
      egr_fix_valid <= fix_used ? fix_value_q[2:0] : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      egr_data <= rd_data;
      egr_dwords <= 2'd3;
      if (flight_head.last && unit_last) begin
        egr_dwords <= (flight_head.first && unit_q == '0) ? 2'd3 : last_dwords_q;
      end
      egr_fix_offset <= fix_value_q[20:3];
      egr_fix_value <= fix_value_q[44:21];
    end
    if (rd_data_valid && flight_head.first && unit_q == '0) begin
      last_dwords_q <= header_dwords;
    end
  end

  // frees and fix releases
  logic [9:0] free_head;

  assign free_push = flight_pop || discard_free;
  assign free_push_cell = flight_pop ? flight_head.address : desc_head.address;

  gw_engine_fifo #(
    .WIDTH (10),
    .DEPTH (FREE_DEPTH)
  ) u_free_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (free_push),
    .push_data (free_push_cell),
    .pop       (free_ready),
    .head      (free_head),
    .count     (free_count)
  );

  assign free_valid = free_count != '0;
  assign free_cell = free_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_release <= '0;
    end else begin
      fix_release <= '0;
      if (flight_pop && flight_head.fix[4]) begin
        fix_release[flight_head.fix[3:0]] <= 1'b1;
      end else if (discard_free && desc_head.fix[4]) begin
        fix_release[desc_head.fix[3:0]] <= 1'b1;
      end
    end
  end

  // a cell leaves by reading or by discard in one cycle, never both
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(flight_pop && discard_free));
    end
  end

  // landing buffer places
  always_ff @(posedge clk) begin
    if (!rst_n || port_reset) begin
      landing_free_q <= 4'(LANDING_UNITS);
    end else begin
      landing_free_q <= landing_free_q - (rd_grant ? 4'(rd_req_units) + 4'd1 : 4'd0) + 4'(unit_done_q);
    end
  end

  // TLP progress and departure
  assign depart_now = active_q && !rd_start && read_done_q && (!want_next_q || next_state_q == NEXT_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      discard_q <= 1'b0;
      want_next_q <= 1'b0;
      read_done_q <= 1'b0;
      depart_valid <= 1'b0;
    end else begin
      depart_valid <= 1'b0;
      if (rd_start) begin
        active_q <= 1'b1;
        discard_q <= rd_discard;
        want_next_q <= rd_want_next;
        read_done_q <= 1'b0;
      end else if (active_q) begin
        if ((rd_grant && flight_in.last) || (discard_free && desc_head.last)) begin
          read_done_q <= 1'b1;
        end
        if (depart_now) begin
          active_q <= 1'b0;
          depart_valid <= 1'b1;
          depart_ingress <= tlp_ingress_q;
          depart_class <= tlp_class_q;
          depart_credits <= tlp_credits_q;
        end
      end
    end
  end

  // the queue control starts a read only after the previous departure
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_start && active_q));
    end
  end

endmodule
