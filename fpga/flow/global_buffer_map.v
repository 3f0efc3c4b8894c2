// lm_global_buffer onto a primary clock buffer. The net behind it is then
// routed on the global network to every load, reset inputs included.
(* techmap_celltype = "lm_global_buffer" *)
module _lm_global_buffer (signal_in, signal_out);
  input  signal_in;
  output signal_out;

  DCCA buffer (.CLKI(signal_in), .CE(1'b1), .CLKO(signal_out));
endmodule
