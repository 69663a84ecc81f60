// Commit engine of one ingress port. After a good verdict it offers the lists of the verdict's
// flit tag as splices, one per cycle, and then walks the overflow chain: each TLP there is read
// from its first descriptor and either spliced alone or, when it was dropped, freed cell by cell
// with its drop report and UR request. The same walker frees the open TLP of a port in reset.
// It starts only when the port's descriptor writes queued before it have been made.
module gw_ingress_commit
  import gw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checks_enable,
  input  logic             port_reset,

  // commit of one flit tag
  input  logic             start,
  input  logic [2:0]       start_target,
  input  logic             start_written,
  input  logic [2:0]       slot_count,
  input  logic [3:0][4:0]  slot_target,
  input  logic [3:0][9:0]  slot_head,
  input  logic [3:0][9:0]  slot_tail,
  input  logic [3:0][9:0]  slot_tail_tlp,
  input  logic [3:0][4:0]  slot_tlps,
  input  logic [3:0][12:0] slot_credits,
  input  logic [3:0][8:0]  slot_head_credits,
  input  logic [4:0]       chain_count,
  input  logic [9:0]       chain_head,

  // free of an open TLP, head to tail
  input  logic             walk_start,
  input  logic [9:0]       walk_head,
  input  logic [9:0]       walk_tail,

  input  logic [2:0]       write_count,
  output logic             busy,
  output logic             done,

  // queue control
  output logic             splice_valid,
  output logic [4:0]       splice_queue,
  output logic [9:0]       splice_head,
  output logic [9:0]       splice_tail,
  output logic [9:0]       splice_tail_tlp,
  output logic [4:0]       splice_count,
  output logic [12:0]      splice_credits,
  output logic [8:0]       splice_head_credits,
  input  logic             splice_ready,
  output logic             drop_valid,
  output logic [1:0]       drop_class,
  output logic [8:0]       drop_credits,
  output logic             drop_event,
  output logic             ur_event,

  // UR request towards the ingress partition
  output logic             ur_valid,
  output logic [15:0]      ur_requester,
  output logic [7:0]       ur_tag,
  input  logic             ur_ready,

  // descriptor reads
  output logic             read_valid,
  output logic [9:0]       read_cell,
  input  logic             read_ack,
  input  logic             read_data_valid,
  input  logic [9:0]       read_next,
  input  logic             read_last,
  input  logic [8:0]       read_credits,
  input  logic [1:0]       read_class,
  input  logic [15:0]      read_counts,
  input  logic [13:0]      read_spare,

  // cell frees
  output logic             free_valid,
  output logic [9:0]       free_cell,
  input  logic             free_taken
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT,
    SLOT,
    FIRST_READ,
    LAST_READ,
    OFFER,
    UR,
    DROP_FREE,
    DROP_READ,
    WALK_CHECK,
    WALK_READ,
    FINISH
  } state_t;

  state_t      state_q;
  logic        walking_q;
  logic [2:0]  target_q;
  logic [1:0]  slot_index_q;
  logic [2:0]  slot_total_q;
  logic [4:0]  remaining_q;
  logic [9:0]  cell_q;
  logic [9:0]  next_q;
  logic        last_q;
  logic [9:0]  walk_tail_q;
  logic        splice_valid_q;

  // descriptor fields of the word being read
  logic [9:0]  data_next;
  logic        data_last;
  logic [8:0]  data_credits;
  logic [1:0]  data_class;
  logic        data_drop;
  logic        data_ur;
  logic [2:0]  data_egress;
  logic [9:0]  data_last_cell;
  logic [7:0]  data_ur_tag;
  logic [15:0] data_requester;

  assign data_next = read_next;
  assign data_last = read_last;
  assign data_credits = read_credits;
  assign data_class = read_class;
  assign data_drop = read_spare[13];
  assign data_ur = read_spare[12];
  assign data_egress = read_spare[12:10];
  assign data_last_cell = read_spare[9:0];
  assign data_ur_tag = read_spare[7:0];
  assign data_requester = read_counts;

  // queue number of an egress port and class
  function automatic logic [4:0] queue_of(input logic [4:0] target);
    return 5'(target[4:2] * 3'd3) + 5'(target[1:0]);
  endfunction

  logic accepted;
  logic waited;

  assign accepted = splice_valid_q && splice_ready;
  assign waited = write_count == target_q;
  assign splice_valid = splice_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      walking_q <= 1'b0;
      target_q <= '0;
      slot_index_q <= '0;
      slot_total_q <= '0;
      remaining_q <= '0;
      splice_valid_q <= 1'b0;
      ur_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        // With every descriptor write already made, the first list is offered at once.
        IDLE: begin
          if (start) begin
            state_q <= WAIT;
            walking_q <= 1'b0;
            target_q <= start_target;
            slot_index_q <= '0;
            slot_total_q <= slot_count;
            remaining_q <= chain_count;
            cell_q <= chain_head;
            if (start_written && slot_count != '0) begin
              state_q <= SLOT;
              splice_valid_q <= 1'b1;
              splice_queue <= queue_of(slot_target[0]);
              splice_head <= slot_head[0];
              splice_tail <= slot_tail[0];
              splice_tail_tlp <= slot_tail_tlp[0];
              splice_count <= slot_tlps[0];
              splice_credits <= slot_credits[0];
              splice_head_credits <= slot_head_credits[0];
            end
          end else if (walk_start) begin
            state_q <= WAIT;
            walking_q <= 1'b1;
            target_q <= start_target;
            cell_q <= walk_head;
            walk_tail_q <= walk_tail;
          end
        end

        WAIT: begin
          if (waited) begin
            if (walking_q) begin
              state_q <= WALK_CHECK;
            end else if (slot_total_q != '0) begin
              state_q <= SLOT;
              splice_valid_q <= 1'b1;
              splice_queue <= queue_of(slot_target[0]);
              splice_head <= slot_head[0];
              splice_tail <= slot_tail[0];
              splice_tail_tlp <= slot_tail_tlp[0];
              splice_count <= slot_tlps[0];
              splice_credits <= slot_credits[0];
              splice_head_credits <= slot_head_credits[0];
            end else if (remaining_q != '0) begin
              state_q <= FIRST_READ;
            end else begin
              state_q <= FINISH;
            end
          end
        end

        SLOT: begin
          if (accepted) begin
            slot_index_q <= slot_index_q + 2'd1;
            if (3'(slot_index_q) + 3'd1 < slot_total_q) begin
              splice_queue <= queue_of(slot_target[slot_index_q + 2'd1]);
              splice_head <= slot_head[slot_index_q + 2'd1];
              splice_tail <= slot_tail[slot_index_q + 2'd1];
              splice_tail_tlp <= slot_tail_tlp[slot_index_q + 2'd1];
              splice_count <= slot_tlps[slot_index_q + 2'd1];
              splice_credits <= slot_credits[slot_index_q + 2'd1];
              splice_head_credits <= slot_head_credits[slot_index_q + 2'd1];
            end else begin
              splice_valid_q <= 1'b0;
              state_q <= remaining_q != '0 ? FIRST_READ : FINISH;
            end
          end
        end

        // Each read's data comes back with its acknowledge, in the state that asked for it.
        FIRST_READ: begin
          if (read_data_valid) begin
            next_q <= data_next;
            last_q <= data_last;
            if (data_drop) begin
              drop_class <= data_class;
              drop_credits <= data_credits;
              if (data_ur && !port_reset) begin
                state_q <= UR;
                ur_valid <= 1'b1;
                ur_requester <= data_requester;
                ur_tag <= data_ur_tag;
              end else begin
                state_q <= DROP_FREE;
              end
            end else begin
              splice_queue <= 5'(data_egress * 3'd3) + 5'(data_class);
              splice_head <= cell_q;
              splice_tail <= data_last ? cell_q : data_last_cell;
              splice_tail_tlp <= cell_q;
              splice_count <= 5'd1;
              splice_credits <= 13'(data_credits);
              splice_head_credits <= data_credits;
              if (remaining_q == 5'd1 || data_last) begin
                state_q <= OFFER;
                splice_valid_q <= 1'b1;
              end else begin
                state_q <= LAST_READ;
              end
            end
          end
        end

        // The chain link out of a TLP is read before its splice, because the queue control
        // may link the spliced tail to a later list at once.
        LAST_READ: begin
          if (read_data_valid) begin
            next_q <= data_next;
            state_q <= OFFER;
            splice_valid_q <= 1'b1;
          end
        end

        OFFER: begin
          if (accepted) begin
            splice_valid_q <= 1'b0;
            remaining_q <= remaining_q - 5'd1;
            cell_q <= next_q;
            state_q <= remaining_q == 5'd1 ? FINISH : FIRST_READ;
          end
        end

        UR: begin
          if (ur_ready || port_reset) begin
            ur_valid <= 1'b0;
            state_q <= DROP_FREE;
          end
        end

        DROP_FREE: begin
          if (free_taken) begin
            cell_q <= next_q;
            if (walking_q) begin
              state_q <= WALK_CHECK;
            end else if (!last_q) begin
              state_q <= DROP_READ;
            end else begin
              remaining_q <= remaining_q - 5'd1;
              state_q <= remaining_q == 5'd1 ? FINISH : FIRST_READ;
            end
          end
        end

        DROP_READ: begin
          if (read_data_valid) begin
            next_q <= data_next;
            last_q <= data_last;
            state_q <= DROP_FREE;
          end
        end

        WALK_CHECK: begin
          if (cell_q == walk_tail_q) begin
            if (free_taken) begin
              state_q <= FINISH;
            end
          end else begin
            state_q <= WALK_READ;
          end
        end

        WALK_READ: begin
          if (read_data_valid) begin
            next_q <= data_next;
            last_q <= 1'b0;
            state_q <= DROP_FREE;
          end
        end

        FINISH: begin
          done <= 1'b1;
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = state_q != IDLE;

  // Drop report and counter events
  // The port's counters lie far from here, so they take their events from registers of their
  // own, loaded beside the drop register and driving nothing else. Both ends of the pair are
  // kept, or synthesis merges them into one flop.
  logic drop_now;

  assign drop_now = state_q == FIRST_READ && read_data_valid && data_drop;

  (* keep *) logic drop_q;
  (* keep *) logic drop_event_q;
  (* keep *) logic ur_event_q;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      drop_event_q <= 1'b0;
      ur_event_q <= 1'b0;
    end else begin
      drop_q <= drop_now;
      drop_event_q <= drop_now;
      ur_event_q <= drop_now && data_class == CLASS_NP;
    end
  end

  assign drop_valid = drop_q;
  assign drop_event = drop_event_q;
  assign ur_event = ur_event_q;

  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (drop_event == drop_valid);
      assert (ur_event == (drop_valid && drop_class == CLASS_NP));
    end
  end

  always_comb begin
    read_valid = 1'b0;
    read_cell = cell_q;
    case (state_q)
      FIRST_READ: read_valid = 1'b1;
      DROP_READ: read_valid = 1'b1;
      WALK_READ: read_valid = 1'b1;
      LAST_READ: begin
        read_valid = 1'b1;
        read_cell = splice_tail;
      end
      default: read_valid = 1'b0;
    endcase
  end

  // read data comes back only with the acknowledge of a read still asked for
  always_ff @(posedge clk) begin
    if (rst_n && checks_enable) begin
      assert (!read_data_valid || (read_ack && read_valid));
    end
  end

  assign free_valid = state_q == DROP_FREE || (state_q == WALK_CHECK && cell_q == walk_tail_q);
  assign free_cell = cell_q;

endmodule
