// Output port trace of acq, for comparing two RTL trees run by run
`timescale 1ns / 1ps

module acq_port_probe (
  input logic         clk_core,
  input logic         cfg_awready,
  input logic         cfg_wready,
  input logic [1:0]   cfg_bresp,
  input logic         cfg_bvalid,
  input logic         cfg_arready,
  input logic [31:0]  cfg_rdata,
  input logic [1:0]   cfg_rresp,
  input logic         cfg_rvalid,
  input logic [127:0] res_data,
  input logic         res_valid,
  input logic [15:0]  scan_out
);

  localparam int WIDTH = 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 128 + 1 + 16;

  integer      trace = 0;
  longint      cycle = 0;
  realtime     edge_time = -1.0;
  string       path;
  string       delayed;
  logic [WIDTH-1:0] shown;
  logic [WIDTH-1:0] previous = 'x;
  logic [WIDTH-1:0] delay_mask = '0;

  wire [WIDTH-1:0] ports = {cfg_awready, cfg_wready, cfg_bresp, cfg_bvalid, cfg_arready,
                            cfg_rdata, cfg_rresp, cfg_rvalid, res_data, res_valid, scan_out};

  function automatic string fields(logic [WIDTH-1:0] value);
    return $sformatf("%h %h %h %h %h %h %h %h %h %h %h",
                     value[WIDTH-1], value[WIDTH-2], value[WIDTH-3 -: 2], value[WIDTH-5],
                     value[WIDTH-6], value[WIDTH-7 -: 32], value[WIDTH-39 -: 2], value[WIDTH-41],
                     value[WIDTH-42 -: 128], value[16], value[15:0]);
  endfunction

  // Test hook. +port_trace_delay=NAME shows that port one cycle late, so
  // that the comparison can be seen to fail without touching the design.
  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) $fatal(1, "port trace: cannot open %s", path);
      $fwrite(trace, "ports cfg_awready cfg_wready cfg_bresp cfg_bvalid cfg_arready cfg_rdata");
      $fwrite(trace, " cfg_rresp cfg_rvalid res_data res_valid scan_out\n");
    end
    if ($value$plusargs("port_trace_delay=%s", delayed)) begin
      case (delayed)
        "cfg_awready": delay_mask[WIDTH-1] = 1'b1;
        "cfg_wready":  delay_mask[WIDTH-2] = 1'b1;
        "cfg_bresp":   delay_mask[WIDTH-3 -: 2] = '1;
        "cfg_bvalid":  delay_mask[WIDTH-5] = 1'b1;
        "cfg_arready": delay_mask[WIDTH-6] = 1'b1;
        "cfg_rdata":   delay_mask[WIDTH-7 -: 32] = '1;
        "cfg_rresp":   delay_mask[WIDTH-39 -: 2] = '1;
        "cfg_rvalid":  delay_mask[WIDTH-41] = 1'b1;
        "res_data":    delay_mask[WIDTH-42 -: 128] = '1;
        "res_valid":   delay_mask[16] = 1'b1;
        "scan_out":    delay_mask[15:0] = '1;
        default:       $fatal(1, "port trace: no output port %s", delayed);
      endcase
    end
  end

  // One line per rising edge, with the values that the edge samples
  always @(posedge clk_core) begin
    if (trace != 0) begin
      cycle++;
      edge_time = $realtime;
      shown = delay_mask == '0 ? ports : (ports & ~delay_mask) | (previous & delay_mask);
      previous = ports;
      $fwrite(trace, "%0d %0.4f %s\n", cycle, $realtime, fields(shown));
    end
  end

  // Changes between edges, such as an asynchronous reset clearing a port
  always @(ports) begin
    if (trace != 0 && $realtime != edge_time) begin
      $fwrite(trace, "~ %0.4f %s\n", $realtime, fields(ports));
    end
  end

  final begin
    if (trace != 0) begin
      $fwrite(trace, "end %0d %0.4f\n", cycle, $realtime);
      $fclose(trace);
    end
  end

endmodule

bind acq acq_port_probe u_port_probe (.*);
