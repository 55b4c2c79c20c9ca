// ============================================================================
// coef_rx_decode.sv : header decode and beat routing to the FIFOs
// ============================================================================

module coef_rx_decode
  import ilkley_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_header,
  input  logic [63:0] beat_data,
  input  logic [2:0]  beat_loop,
  input  logic        beat_needs,
  output logic        beat_pop,
  input  logic [2:0]  job_full,
  input  logic [2:0]  coef_full,
  input  logic [2:0]  stream_full,
  output logic [2:0]  job_push,
  output logic [2:0]  coef_push,
  output logic [2:0]  stream_push,
  output logic        header_pop,
  output tb_header_t  header,
  output tb_header_t  last_header
);

  logic [2:0] coef_loop;
  logic [2:0] header_room;
  logic       header_go;
  logic       coef_go;

  // --------------------------------------------------------------- header fields
  // Reserved bits are dropped here, so every later stage sees them as zero.
  always_comb begin
    header          = tb_header_t'(beat_data);
    header.reserved = '0;
  end

  // --------------------------------------------------------------- room per loop
  // A header needs room in its loop's job FIFO when it needs the transform,
  // and a chroma header in its header stream. These are written per loop,
  // because the job pushes feed the grant through the fall-through heads.
  assign header_room[0] = !beat_needs || !job_full[0];
  assign header_room[1] = (!beat_needs || !job_full[1]) && !stream_full[1];
  assign header_room[2] = (!beat_needs || !job_full[2]) && !stream_full[2];

  assign header_go = beat_valid && beat_header && |(beat_loop & header_room);
  assign coef_go   = beat_valid && !beat_header && |(coef_loop & ~coef_full);

  assign beat_pop    = header_go || coef_go;
  assign header_pop  = header_go;
  assign job_push    = (beat_valid && beat_header && beat_needs) ? (beat_loop & header_room) : 3'b000;
  assign stream_push = header_go ? {beat_loop[2:1], 1'b0} : 3'b000;
  assign coef_push   = (beat_valid && !beat_header) ? (coef_loop & ~coef_full) : 3'b000;

  // --------------------------------------------------------------- TB state
  // Coefficient beats belong to the loop of the last header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_loop <= 3'b001;
    end else if (header_pop) begin
      coef_loop <= beat_loop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_header <= '0;
    end else if (header_pop) begin
      last_header <= header;
    end
  end

endmodule
