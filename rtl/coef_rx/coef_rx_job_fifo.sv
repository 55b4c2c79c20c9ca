// ============================================================================
// coef_rx_job_fifo.sv : job header FIFO with a registered head
// ============================================================================

module coef_rx_job_fifo #(
  parameter int WIDTH = 55,
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  empty,
  output logic                  full,
  output logic [COUNT_BITS-1:0] count
);

  // The head is a register of its own, so that the grant reads the head's
  // flags straight from flops. The queue behind it holds the other DEPTH-1
  // entries, so DEPTH must be at least 2.
  logic             head_loaded;
  logic [WIDTH-1:0] head_q;
  logic             queue_push;
  logic             queue_pop;
  logic             queue_valid;
  logic [WIDTH-1:0] queue_data;

  assign queue_push = push && head_loaded;
  assign queue_pop  = pop && head_loaded && queue_valid;

  coef_rx_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_data  (push_data),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .empty      (),
    .full       (full),
    .count      ()
  );

  // --------------------------------------------------------------- head
  assign head_valid = head_loaded || push;
  assign head_data  = head_loaded ? head_q : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
    end else if (head_loaded) begin
      head_loaded <= !pop || queue_valid;
    end else begin
      head_loaded <= push && !pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_loaded ? pop : push) begin
      head_q <= head_loaded ? queue_data : push_data;
    end
  end

  // --------------------------------------------------------------- occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
    end else if (push && !pop) begin
      count <= count + 1'b1;
      empty <= 1'b0;
    end else if (pop && !push) begin
      count <= count - 1'b1;
      empty <= (count == COUNT_BITS'(1));
    end
  end

endmodule
