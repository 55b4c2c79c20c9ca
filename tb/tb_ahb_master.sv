// ============================================================================
// tb_ahb_master.sv : AHB-Lite master and bus protocol checks
// ============================================================================

module tb_ahb_master (
  input  logic        fabric_clk,
  output logic        fabric_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import ilkley_tb_pkg::*;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  tb_ahb_request pending[$];
  tb_ahb_request address_phase = null;
  tb_ahb_request data_phase    = null;

  logic other_phase     = 1'b0;
  logic other_ready     = 1'b1;
  int   other_waits     = 0;
  bit   error_first     = 1'b0;
  int   wait_states     = 0;
  bit   release_pending = 1'b0;
  bit   powered         = 1'b0;

  initial begin
    fabric_rst_n = 1'b0;
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = TRANS_IDLE;
    hwrite       = 1'b0;
    hsize        = 3'd2;
    hburst       = 3'd0;
    hprot        = 4'b0011;
    hmastlock    = 1'b0;
    hwdata       = '0;
  end

  // Another slave answers the transfers that do not select this block.
  assign hready = other_phase ? other_ready : hreadyout;

  // ------------------------------------------------------------ requests
  task automatic transfer(tb_ahb_request request);
    pending.push_back(request);
    wait (request.done);
  endtask

  function automatic void post(tb_ahb_request request);
    pending.push_back(request);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && address_phase == null && (data_phase == null || data_phase.idle);
  endfunction

  // ------------------------------------------------------------ reset
  // Asserted at any moment, released on a clock edge as HRESETn is.
  function automatic void assert_reset();
    fabric_rst_n = 1'b0;
  endfunction

  task automatic release_reset();
    release_pending = 1'b1;
    wait (!release_pending);
  endtask

  function automatic void abort(tb_ahb_request request);
    if (request != null && !request.done) begin
      request.response = AHB_ABORTED;
      request.done     = 1'b1;
    end
  endfunction

  function automatic tb_ahb_request idle_request();
    tb_ahb_request request;
    request         = new();
    request.idle    = 1'b1;
    request.select  = ahb_random.chance(50);
    request.write   = ahb_random.chance(50);
    request.address = 12'(ahb_random.range(0, 4095));
    request.size    = 3'd2;
    return request;
  endfunction

  function automatic void drive_address(tb_ahb_request request);
    hsel   <= request.select;
    haddr  <= request.address;
    htrans <= request.idle ? TRANS_IDLE : TRANS_NONSEQ;
    hwrite <= request.write;
    hsize  <= request.size;
  endfunction

  // ------------------------------------------------------------ response checks
  function automatic void check_response();
    if (data_phase == null || !data_phase.select) begin
      return;
    end
    if (data_phase.idle) begin
      if (!hreadyout || hresp) begin
        tb_error("an IDLE transfer got a wait state or an ERROR response");
      end
      return;
    end
    if (!hreadyout && hresp) begin
      if (error_first) begin
        tb_error($sformatf("ERROR response at %h longer than two cycles", data_phase.address));
      end
      error_first = 1'b1;
    end else if (hreadyout && hresp && !error_first) begin
      tb_error($sformatf("one-cycle ERROR response at %h", data_phase.address));
    end else if (hreadyout && !hresp && error_first) begin
      tb_error($sformatf("ERROR response at %h ends with OKAY", data_phase.address));
    end else if (!hreadyout && !hresp && error_first) begin
      tb_error($sformatf("wait state inside the ERROR response at %h", data_phase.address));
    end
  endfunction

  // ------------------------------------------------------------ bus
  always @(negedge fabric_rst_n) begin
    #0.01;
    if (!fabric_rst_n && hreadyout !== 1'b1) begin
      tb_error("hreadyout is not high as the fabric reset is asserted");
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      // The power-up state is judged only once the reset has had an edge.
      if (powered && hreadyout !== 1'b1) begin
        tb_error("hreadyout is not high during the fabric reset");
      end
      powered = 1'b1;
      abort(address_phase);
      abort(data_phase);
      address_phase = null;
      data_phase    = null;
      error_first   = 1'b0;
      wait_states   = 0;
      other_phase  <= 1'b0;
      other_ready  <= 1'b1;
      hsel         <= 1'b0;
      htrans       <= TRANS_IDLE;
      if (release_pending) begin
        // The first transfer after the reset starts in its first cycle.
        release_pending = 1'b0;
        fabric_rst_n   <= 1'b1;
        if (pending.size() > 0) begin
          address_phase = pending.pop_front();
          drive_address(address_phase);
        end
      end
    end else begin
      check_response();

      if (hready) begin
        // data phase ends
        if (data_phase != null) begin
          data_phase.response  = (data_phase.select && hresp) ? AHB_ERROR : AHB_OKAY;
          data_phase.read_data = hrdata;
          data_phase.waits     = wait_states;
          data_phase.done      = 1'b1;
        end
        error_first = 1'b0;
        wait_states = 0;

        // address phase becomes the data phase
        data_phase = address_phase;
        if (data_phase != null) begin
          hwdata <= (data_phase.write && !data_phase.idle) ? data_phase.write_data : ahb_random.next();
        end
        other_waits = 0;
        if (data_phase != null && !data_phase.select && !data_phase.idle) begin
          other_waits = ahb_random.range(0, 3);
        end

        // next address phase
        address_phase = null;
        if (pending.size() > 0 && (data_phase == null || data_phase.idle || pending[0].pipelined)
            && !ahb_random.chance(ahb_gap_percent)) begin
          address_phase = pending.pop_front();
        end
        if (address_phase == null) begin
          address_phase = idle_request();
        end
        drive_address(address_phase);
      end else begin
        wait_states++;
      end

      // the other slave's wait states
      other_phase <= (data_phase != null && !data_phase.select);
      other_ready <= (other_waits == 0);
      if (other_waits > 0) begin
        other_waits--;
      end
    end
  end

endmodule
