// Read data multiplexer and reorder buffer of one egress port. A reader may start on any lane,
// so the units of a cell come out of the 16 SRAM output registers in rotated order, each tagged
// with the cycles it must wait. Every unit is first taken into the arrival register. A unit
// with no wait goes from there to rd_data, and any other is kept in one of three entries that
// counts down to its turn. rd_data is driven from these flops through one AND-OR level.
module gw_buffer_read_rotator #(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              checks_enable,

  input  logic [15:0]       slot_column,
  input  logic [2:0]        slot_wait,
  input  logic [15:0][127:0] column_data,
  input  logic [15:0]       column_tag_valid,
  input  logic [15:0][2:0]  column_tag_port,

  output logic [127:0]      rd_data,
  output logic              rd_data_valid
);

  localparam int ENTRIES = 3;

  logic [3:0]   slot_index;
  logic         access_valid;
  logic [3:0]   access_index;
  logic [2:0]   access_wait;
  logic         data_valid;
  logic [3:0]   data_index;
  logic [2:0]   data_wait;
  logic [15:0]  select;
  logic [2:0]   select_wait;
  logic [127:0] selected;

  logic                          arrive_valid;
  logic                          arrive_now;
  logic                          arrive_now_next;
  logic [127:0]                  arrive_data;
  logic [2:0]                    arrive_wait;
  logic                          store;
  logic [ENTRIES-1:0]            entry_valid;
  logic [ENTRIES-1:0][2:0]       entry_timer;
  logic [ENTRIES-1:0][127:0]     entry_data;
  logic [ENTRIES-1:0]            entry_due;
  logic [ENTRIES-1:0]            entry_due_next;
  logic [ENTRIES-1:0]            entry_open;
  logic [ENTRIES-1:0]            entry_pick;

  // follow the slot to the SRAM output register, two cycles after the access
  always_comb begin
    slot_index = '0;
    for (int column = 0; column < 16; column++) begin
      slot_index = slot_index | ({4{slot_column[column]}} & 4'(column));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      select <= '0;
    end else begin
      access_valid <= |slot_column;
      data_valid <= access_valid;
      select <= {15'd0, data_valid} << data_index;
    end
  end

  always_ff @(posedge clk) begin
    access_index <= slot_index;
    access_wait <= slot_wait;
    data_index <= access_index;
    data_wait <= access_wait;
    select_wait <= data_wait;
  end

  // 16 to 1 one-hot multiplexer into the arrival register, which sits between the bank
  // columns and the port. Each quad's four columns are merged first, and the keep holds that
  // merge apart, so it is placed by its quad. Every column output then has only near loads, and
  // one wire per quad goes to the arrival register.
  (* keep *) logic [3:0][127:0] quad_selected;

  always_comb begin
    quad_selected = '0;
    for (int column = 0; column < 16; column++) begin
      quad_selected[column / 4] = quad_selected[column / 4] | ({128{select[column]}} & column_data[column]);
    end
  end

  assign selected = quad_selected[0] | quad_selected[1] | quad_selected[2] | quad_selected[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_now <= 1'b0;
    end else begin
      arrive_valid <= |select;
      arrive_now <= arrive_now_next;
    end
  end

  always_ff @(posedge clk) begin
    arrive_data <= selected;
    arrive_wait <= select_wait;
  end

  // reorder entries, filled from the arrival register
  assign store = arrive_valid & ~arrive_now;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    // an entry that leaves in this cycle can take the next unit
    assign entry_open[entry] = ~entry_valid[entry] | entry_due[entry];
    if (entry == 0) begin : g_first
      assign entry_pick[entry] = entry_open[entry];
    end else begin : g_later
      assign entry_pick[entry] = entry_open[entry] & ~|entry_open[entry-1:0];
    end

    // The due flag is set a cycle ahead from the timer, so the output select comes straight
    // from a flop.
    assign entry_due_next[entry] = (store && entry_pick[entry]) ? arrive_wait == 3'd1
                                 : !entry_due[entry] && entry_valid[entry] && entry_timer[entry] == 3'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_due[entry] <= 1'b0;
      end else begin
        entry_due[entry] <= entry_due_next[entry];
        if (store && entry_pick[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (entry_due[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (store && entry_pick[entry]) begin
        entry_timer[entry] <= arrive_wait - 3'd1;
      end else begin
        entry_timer[entry] <= entry_timer[entry] - 3'd1;
      end
    end

    // Every entry that is free takes the word in the arrival register, whether it is stored or
    // not. The 128-bit enable then comes straight from the entry state.
    always_ff @(posedge clk) begin
      if (entry_open[entry]) begin
        entry_data[entry] <= arrive_data;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) entry_due[entry] == (entry_valid[entry] && (entry_timer[entry] == 3'd0)));
  end

  // In-order output. A unit with no wait leaves from the arrival register, any other from its
  // entry, so the arrival register adds no cycle to the read.
  always_comb begin
    rd_data = {128{arrive_now}} & arrive_data;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rd_data = rd_data | ({128{entry_due[entry]}} & entry_data[entry]);
    end
  end

  // The valid has a flop of its own, set from the next state of the others, because the read
  // engine that takes it sits by the partition.
  assign arrive_now_next = (|select) & (select_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= arrive_now_next | (|entry_due_next);
    end
  end

  // the word taken was read for this port
  for (genvar column = 0; column < 16; column++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !select[column] || (column_tag_valid[column] && (column_tag_port[column] == 3'(PORT))));
  end

  // one unit leaves per cycle, and a stored unit always finds an entry
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) rd_data_valid == (arrive_now | (|entry_due)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) $onehot0({arrive_now, entry_due}));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_enable) !store || (|entry_open));

endmodule
