// ============================================================================
// pred_core_refs.sv : captured reference banks and lane read ports
// ============================================================================

module pred_core_refs
  import pred_core_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // capture
  input  logic             load,
  input  logic             swap,                 // main bank takes the left column
  input  logic [9:0]       ref_top  [129],
  input  logic [9:0]       ref_left [129],
  // main bank extension, one group of four entries a cycle
  input  logic             extend_write,
  input  logic [4:0]       extend_group,         // entries 4 * group + 1 to 4 * group + 4
  input  logic [3:0][9:0]  extend_data,
  // lane reads
  input  lane_read_t [3:0] read,
  output logic [3:0][9:0]  first,
  output logic [3:0][9:0]  second,
  output logic [3:0][9:0]  side,
  // whole banks for the DC sums
  output logic [9:0]       main_bank [129],
  output logic [9:0]       side_bank [129]
);

  // --------------------------------------------------------------- clock gates
  // One gate per group of four main entries, because the extension writes one
  // group a cycle while the rest of the bank holds.
  logic        load_clk;
  logic [31:0] group_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  for (genvar g = 0; g < 32; g++) begin : g_group_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | (extend_write & (extend_group == 5'(g))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // --------------------------------------------------------------- banks
  logic [9:0] corner;
  logic [9:0] side_entry [1:128];
  logic [9:0] main_entry [129];

  always_ff @(posedge load_clk) begin
    corner <= ref_top[0];
    for (int i = 1; i < 129; i++) begin
      side_entry[i] <= swap ? ref_top[i] : ref_left[i];
    end
  end

  assign main_entry[0] = corner;

  for (genvar g = 0; g < 32; g++) begin : g_group
    logic [9:0] entry [4];

    always_ff @(posedge group_clk[g]) begin
      for (int k = 0; k < 4; k++) begin
        if (load) begin
          entry[k] <= swap ? ref_left[4 * g + k + 1] : ref_top[4 * g + k + 1];
        end else begin
          entry[k] <= extend_data[k];
        end
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
      assign main_entry[4 * g + k + 1] = entry[k];
    end
  end

  // --------------------------------------------------------------- lane reads
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] even_value;
      logic [9:0] odd_value;
      even_value = main_entry[2 * read[k].even_index];
      odd_value  = main_entry[2 * read[k].odd_index + 1];
      first[k]   = read[k].first_odd ? odd_value : even_value;
      second[k]  = read[k].first_odd ? even_value : odd_value;
      side[k]    = side_entry[read[k].side_index + 1];
    end
  end

  assign main_bank = main_entry;

  always_comb begin
    side_bank[0] = corner;
    for (int i = 1; i < 129; i++) begin
      side_bank[i] = side_entry[i];
    end
  end

endmodule
