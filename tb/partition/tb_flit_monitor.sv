// Flow-control fields of every flit that the partition sends

`timescale 1ns/1ps

module tb_flit_monitor (
  input  logic         pclk,
  input  logic [127:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_start,
  input  logic         tx_ready
);
  import bench_pkg::*;

  typedef struct {
    realtime t_start;
    realtime t_end;
    bit init;
    bit fc_valid;
    int fc_class;
    int fc_hdr;
    int fc_data;
  } fc_record_t;

  fc_record_t flits [$];
  longint flit_count;

  flit_t flit;
  int beat;
  realtime t_start;

  initial begin
    beat = -1;
    flit_count = 0;
  end

  always @(posedge pclk) begin
    dlp_t dlp;
    fc_record_t item;
    if (tx_valid && tx_ready) begin
      if (tx_start) begin
        beat = 0;
        t_start = $realtime;
      end
      if (beat >= 0) begin
        for (int b = 0; b < 16; b++) flit[16 * beat + b] = tx_data[8 * b +: 8];
        beat++;
        if (beat == BEATS) begin
          beat = -1;
          dlp = get_dlp(flit);
          item.t_start = t_start;
          item.t_end = $realtime;
          item.init = dlp.init;
          item.fc_valid = dlp.fc_valid;
          item.fc_class = int'(dlp.fc_class);
          item.fc_hdr = int'(dlp.fc_hdr);
          item.fc_data = int'(dlp.fc_data);
          flits.push_back(item);
          flit_count++;
        end
      end
    end
  end

endmodule
