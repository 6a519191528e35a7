// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Clock gate cell as a black box for the proof
// ============================================================================
// The proof does not read the buffer entries, so the cell behind their
// clock gates needs only its ports.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
