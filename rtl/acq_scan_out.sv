// ----------------------------------------------------------------------------
// acq_scan_out.sv  Scan output gate
// ----------------------------------------------------------------------------

module acq_scan_out (
  input  logic tail,
  input  logic scan_mode,
  output logic scan_out
);

  assign scan_out = tail & scan_mode;

endmodule
