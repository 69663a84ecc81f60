// Commit engine of one ingress port. After a good verdict it releases the lists of the verdict's
// flit tag, which the queue control splices at every egress port at once, and waits until all
// are spliced. It then walks the chain of dropped TLPs, each read from its first descriptor and
// freed cell by cell with its drop report and UR request. The same walker frees the open TLP of
// a port in reset. It starts only when the port's descriptor writes queued before it have been
// made.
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
  input  logic             start_lists,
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
  output logic             list_commit,
  input  logic             list_pending,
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
    RELEASE,
    LISTS,
    FIRST_READ,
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
  logic        lists_q;
  logic [4:0]  remaining_q;
  logic [9:0]  cell_q;
  logic [9:0]  next_q;
  logic        last_q;
  logic [9:0]  walk_tail_q;

  // descriptor fields of the word being read
  logic [9:0]  data_next;
  logic        data_last;
  logic [8:0]  data_credits;
  logic [1:0]  data_class;
  logic        data_drop;
  logic        data_ur;
  logic [7:0]  data_ur_tag;
  logic [15:0] data_requester;

  assign data_next = read_next;
  assign data_last = read_last;
  assign data_credits = read_credits;
  assign data_class = read_class;
  assign data_drop = read_spare[13];
  assign data_ur = read_spare[12];
  assign data_ur_tag = read_spare[7:0];
  assign data_requester = read_counts;

  // Both write queues of the port can be acknowledged in one cycle, so the count may step over
  // the target. At most four writes are outstanding, so a count up to three past the target has
  // reached it.
  logic [2:0] past_target;
  logic       waited;

  assign past_target = write_count - target_q;
  assign waited = !past_target[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      walking_q <= 1'b0;
      target_q <= '0;
      lists_q <= 1'b0;
      remaining_q <= '0;
      list_commit <= 1'b0;
      ur_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        // With every descriptor write already made, the lists are released at once.
        IDLE: begin
          if (start) begin
            state_q <= WAIT;
            walking_q <= 1'b0;
            target_q <= start_target;
            lists_q <= start_lists;
            remaining_q <= chain_count;
            cell_q <= chain_head;
            if (start_written && start_lists) begin
              state_q <= RELEASE;
              list_commit <= 1'b1;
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
            end else if (lists_q) begin
              state_q <= RELEASE;
              list_commit <= 1'b1;
            end else if (remaining_q != '0) begin
              state_q <= FIRST_READ;
            end else begin
              state_q <= FINISH;
            end
          end
        end

        // list_pending follows the release a cycle late
        RELEASE: begin
          state_q <= LISTS;
        end

        LISTS: begin
          if (!list_pending) begin
            list_commit <= 1'b0;
            state_q <= remaining_q != '0 ? FIRST_READ : FINISH;
          end
        end

        // Each read's data comes back with its acknowledge, in the state that asked for it.
        // The chain holds dropped TLPs only.
        FIRST_READ: begin
          if (read_data_valid) begin
            next_q <= data_next;
            last_q <= data_last;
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

  assign drop_now = state_q == FIRST_READ && read_data_valid;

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
      assert (!(state_q == FIRST_READ && read_data_valid && !data_drop));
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
