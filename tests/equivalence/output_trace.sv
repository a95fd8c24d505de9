`timescale 1ns/1ps

module output_trace (
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        irq,
  input logic [31:0] pkt_data,
  input logic        pkt_valid,
  input logic        pkt_sop,
  input logic        pkt_eop,
  input logic [7:0]  scan_out
);

  timeunit 1ps;
  timeprecision 1ps;

  int file;
  string path;

  // open
  initial begin
    if (!$value$plusargs("output_trace=%s", path))
      $fatal(1, "output trace: no +output_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "output trace: cannot open %s", path);
    $fwrite(file, "%0d hreadyout %h\n", $time, hreadyout);
    $fwrite(file, "%0d hresp %h\n", $time, hresp);
    $fwrite(file, "%0d hrdata %h\n", $time, hrdata);
    $fwrite(file, "%0d irq %h\n", $time, irq);
    $fwrite(file, "%0d pkt_data %h\n", $time, pkt_data);
    $fwrite(file, "%0d pkt_valid %h\n", $time, pkt_valid);
    $fwrite(file, "%0d pkt_sop %h\n", $time, pkt_sop);
    $fwrite(file, "%0d pkt_eop %h\n", $time, pkt_eop);
    $fwrite(file, "%0d scan_out %h\n", $time, scan_out);
  end

  // changes
  always @(hreadyout) $fwrite(file, "%0d hreadyout %h\n", $time, hreadyout);
  always @(hresp)     $fwrite(file, "%0d hresp %h\n", $time, hresp);
  always @(hrdata)    $fwrite(file, "%0d hrdata %h\n", $time, hrdata);
  always @(irq)       $fwrite(file, "%0d irq %h\n", $time, irq);
  always @(pkt_data)  $fwrite(file, "%0d pkt_data %h\n", $time, pkt_data);
  always @(pkt_valid) $fwrite(file, "%0d pkt_valid %h\n", $time, pkt_valid);
  always @(pkt_sop)   $fwrite(file, "%0d pkt_sop %h\n", $time, pkt_sop);
  always @(pkt_eop)   $fwrite(file, "%0d pkt_eop %h\n", $time, pkt_eop);
  always @(scan_out)  $fwrite(file, "%0d scan_out %h\n", $time, scan_out);

  // the end line tells a finished run from one that stopped
  final begin
    $fwrite(file, "%0d end\n", $time);
    $fclose(file);
  end

endmodule

bind honeyguide_rch output_trace output_trace (
  .hreadyout (hreadyout),
  .hresp     (hresp),
  .hrdata    (hrdata),
  .irq       (irq),
  .pkt_data  (pkt_data),
  .pkt_valid (pkt_valid),
  .pkt_sop   (pkt_sop),
  .pkt_eop   (pkt_eop),
  .scan_out  (scan_out)
);
