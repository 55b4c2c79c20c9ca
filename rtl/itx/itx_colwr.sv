// ============================================================================
// itx_colwr.sv : column pass words to staging or transpose slots
// ============================================================================

module itx_colwr
  import itx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // column pass results
  input  logic             pass_valid,
  input  itx_col_tag_t     pass_tag,
  input  logic [3:0][15:0] pass_data,

  // staging buffers, small TBs
  output logic             stage_low_valid,
  output logic             stage_high_valid,
  output logic             stage_parity,
  output logic [2:0]       stage_column,
  output logic [3:0][15:0] stage_low_word,
  output logic [3:0][15:0] stage_high_word,
  output logic             stage_fill_done,

  // transpose slots, large TBs
  output logic             slot_write_valid,
  output logic [1:0]       slot_write_slot,
  output logic [7:0]       slot_write_addr,
  output logic [63:0]      slot_write_data,
  output logic [3:0]       slot_written,

  output logic             busy
);

  typedef struct packed {
    logic [1:0]  slot;
    logic [7:0]  addr;
    logic [63:0] data;
    logic [3:0]  done_mask;
  } write_entry_t;

  // ------------------------------------------------------------------ word assembly
  // Pair t of an N-point column gives rows 2t, 2t+1, N-1-2t and N-2-2t. An
  // even pair leaves half of word t/2 and half of word N/4-1-t/2 in the hold
  // registers, and the following odd pair completes both.
  logic [1:0][15:0] hold_low;
  logic [1:0][15:0] hold_high;

  logic             single;
  logic             odd;
  logic             complete;
  logic [3:0]       group_low;
  logic [3:0]       group_high;
  logic [3:0][15:0] word_low;
  logic [3:0][15:0] word_high;

  assign single     = (pass_tag.log2h_m2 == 3'd0);
  assign odd        = pass_tag.pair[0];
  assign complete   = pass_valid && (single || odd);
  assign group_low  = {1'b0, pass_tag.pair[3:1]};
  assign group_high = 4'((1 << pass_tag.log2h_m2) - 1) - group_low;

  always_comb begin
    if (single) begin
      word_low[0] = pass_data[0];
      word_low[1] = pass_data[1];
      word_low[2] = pass_data[3];
      word_low[3] = pass_data[2];
    end else begin
      word_low[0] = hold_low[0];
      word_low[1] = hold_low[1];
      word_low[2] = pass_data[0];
      word_low[3] = pass_data[1];
    end
    word_high[0] = pass_data[3];
    word_high[1] = pass_data[2];
    word_high[2] = hold_high[0];
    word_high[3] = hold_high[1];
  end

  always_ff @(posedge clk) begin
    if (pass_valid && !single && !odd) begin
      hold_low[0]  <= pass_data[0];
      hold_low[1]  <= pass_data[1];
      hold_high[0] <= pass_data[3];
      hold_high[1] <= pass_data[2];
    end
  end

  // ------------------------------------------------------------------ staging
  // Rows 4 to 7 of a small TB sit eight columns to the right of rows 0 to 3.
  assign stage_low_valid  = complete && pass_tag.small_tb;
  assign stage_high_valid = complete && pass_tag.small_tb && !single;
  assign stage_parity     = pass_tag.parity;
  assign stage_column     = pass_tag.column[2:0];
  assign stage_low_word   = word_low;
  assign stage_high_word  = word_high;
  assign stage_fill_done  = complete && pass_tag.small_tb && pass_tag.last;

  // ------------------------------------------------------------------ slot write queue
  // At most two words wait, since an odd pair that adds two always follows
  // an even pair that adds none.
  write_entry_t entry_low;
  write_entry_t entry_high;
  logic [3:0]   done_mask;
  logic         push_low;
  logic         push_high;

  assign done_mask = (4'b0001 << pass_tag.slot0)
                   | ((pass_tag.log2h_m2 == 3'd4) ? (4'b0001 << pass_tag.slot1) : 4'b0000);
  assign push_low  = complete && !pass_tag.small_tb;
  assign push_high = complete && !pass_tag.small_tb && !single;

  assign entry_low.slot       = group_low[3] ? pass_tag.slot1 : pass_tag.slot0;
  assign entry_low.addr       = {group_low[2:0], pass_tag.column};
  assign entry_low.data       = word_low;
  assign entry_low.done_mask  = (single && pass_tag.last) ? done_mask : 4'b0000;
  assign entry_high.slot      = group_high[3] ? pass_tag.slot1 : pass_tag.slot0;
  assign entry_high.addr      = {group_high[2:0], pass_tag.column};
  assign entry_high.data      = word_high;
  assign entry_high.done_mask = pass_tag.last ? done_mask : 4'b0000;

  write_entry_t [1:0] queue;
  logic [1:0]         queue_valid;
  logic               pop;

  assign pop = queue_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      case ({pop, queue_valid[1]})
        2'b10: begin
          queue_valid <= {push_high, push_low};
        end
        2'b11: begin
          queue_valid <= {push_low, 1'b1};
        end
        default: begin
          queue_valid <= {push_high, push_low};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop && queue_valid[1]) begin
      queue[0] <= queue[1];
      queue[1] <= entry_low;
    end else begin
      queue[0] <= entry_low;
      queue[1] <= entry_high;
    end
  end

  assign slot_write_valid = queue_valid[0];
  assign slot_write_slot  = queue[0].slot;
  assign slot_write_addr  = queue[0].addr;
  assign slot_write_data  = queue[0].data;
  assign slot_written     = queue_valid[0] ? queue[0].done_mask : 4'b0000;

  assign busy = |queue_valid;

  // ------------------------------------------------------------------ checks
  queue_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    (pop && queue_valid[1]) |-> !push_high);

endmodule
