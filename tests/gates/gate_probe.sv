// ============================================================================
// gate_probe.sv : edge monitor bound into every clock gate cell
// ============================================================================

module gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import gate_check_pkg::*;

  int index;
  int domain;

  // The fabric clock has one gate, in the fabric half of the register block.
  initial begin
    string name;
    string gate;
    name   = $sformatf("%m");
    gate   = name;
    domain = DOMAIN_CORE;
    for (int k = 0; k + 9 <= name.len(); k++) begin
      if (name.substr(k, k + 8) == "u_fabric.") begin
        domain = DOMAIN_FABRIC;
      end
      if (name.substr(k, k + 7) == ".u_probe") begin
        gate = name.substr(0, k - 1);
      end
    end
    index = enrol(gate, domain);
  end

  // The reset inputs are read again here because a reset asserted in the low
  // phase opens the gate for the next edge after the shut flag was set.
  always @(posedge GCLK) begin
    gate_rise[index] = $realtime;
    gate_edges[index]++;
    if (domain == DOMAIN_CORE && core_shut && ilkley_cip_gates_tb.u_bench.core_rst_n === 1'b1) begin
      report($sformatf("%s passed a core edge while the block was idle", gate_name[index]));
    end
    if (domain == DOMAIN_FABRIC && fabric_shut && ilkley_cip_gates_tb.u_bench.fabric_rst_n === 1'b1) begin
      report($sformatf("%s passed a fabric edge while the bus was idle", gate_name[index]));
    end
  end

endmodule
