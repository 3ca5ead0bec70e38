// Clock roots with their scan muxes, the regional gates and the always-on branches.
module minerva_clock_control (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_enable,
  input  logic enable_acquire,
  input  logic enable_symbol_buffer,
  input  logic enable_eq_west,
  input  logic enable_eq_east,
  input  logic enable_demap,
  input  logic enable_llr_buffer,
  input  logic enable_registers,
  output logic clk_on_west,
  output logic clk_on_east,
  output logic clk_acquire,
  output logic clk_symbol_buffer,
  output logic clk_eq_west,
  output logic clk_eq_east,
  output logic clk_demap,
  output logic clk_llr_buffer,
  output logic clk_registers,
  output logic clk_ring_root
);

  // ROOTS
  logic clk_core_root;

  minerva_clock_mux u_core_mux (
    .functional_clk (clk_core),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk            (clk_core_root)
  );

  minerva_clock_mux u_ring_mux (
    .functional_clk (clk_ring),
    .test_clk       (scan_clk),
    .select_test    (scan_mode),
    .clk            (clk_ring_root)
  );

  // ALWAYS-ON BRANCHES
  // These pass the same gate cell with the enable held high, so that their flops see the gated regions' delay.
  minerva_clock_gate u_gate_on_west (
    .clk         (clk_core_root),
    .enable      (1'b1),
    .test_enable (scan_enable),
    .gated_clk   (clk_on_west)
  );

  minerva_clock_gate u_gate_on_east (
    .clk         (clk_core_root),
    .enable      (1'b1),
    .test_enable (scan_enable),
    .gated_clk   (clk_on_east)
  );

  // REGIONAL GATES
  minerva_clock_gate u_gate_acquire (
    .clk         (clk_core_root),
    .enable      (enable_acquire),
    .test_enable (scan_enable),
    .gated_clk   (clk_acquire)
  );

  minerva_clock_gate u_gate_symbol_buffer (
    .clk         (clk_core_root),
    .enable      (enable_symbol_buffer),
    .test_enable (scan_enable),
    .gated_clk   (clk_symbol_buffer)
  );

  minerva_clock_gate u_gate_eq_west (
    .clk         (clk_core_root),
    .enable      (enable_eq_west),
    .test_enable (scan_enable),
    .gated_clk   (clk_eq_west)
  );

  minerva_clock_gate u_gate_eq_east (
    .clk         (clk_core_root),
    .enable      (enable_eq_east),
    .test_enable (scan_enable),
    .gated_clk   (clk_eq_east)
  );

  minerva_clock_gate u_gate_demap (
    .clk         (clk_core_root),
    .enable      (enable_demap),
    .test_enable (scan_enable),
    .gated_clk   (clk_demap)
  );

  minerva_clock_gate u_gate_llr_buffer (
    .clk         (clk_core_root),
    .enable      (enable_llr_buffer),
    .test_enable (scan_enable),
    .gated_clk   (clk_llr_buffer)
  );

  minerva_clock_gate u_gate_registers (
    .clk         (clk_core_root),
    .enable      (enable_registers),
    .test_enable (scan_enable),
    .gated_clk   (clk_registers)
  );

endmodule
