// ============================================================================
// gate_check_pkg.sv : state shared by the clock gate probes
// ============================================================================

package gate_check_pkg;

  localparam int DOMAIN_CORE   = 0;
  localparam int DOMAIN_FABRIC = 1;

  // one entry per gate cell
  string   gate_name[$];
  int      gate_domain[$];
  realtime gate_rise[$];
  longint  gate_edges[$];

  // set half a cycle before an edge at which no gate of the domain may rise
  bit core_shut   = 1'b0;
  bit fabric_shut = 1'b0;

  int errors            = 0;
  int shut_edges        = 0;
  int fabric_shut_edges = 0;
  int open_edges        = 0;
  int fabric_open       = 0;
  int sequencer_checked = 0;

  function automatic int enrol(string name, int domain);
    gate_name.push_back(name);
    gate_domain.push_back(domain);
    gate_rise.push_back(-1.0);
    gate_edges.push_back(0);
    return gate_name.size() - 1;
  endfunction

  function automatic void report(string message);
    if (errors < 20) begin
      $display("GATE ERROR at %0t: %s", $realtime, message);
    end
    errors++;
  endfunction

endpackage
