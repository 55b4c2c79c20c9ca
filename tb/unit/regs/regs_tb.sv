// ============================================================================
// regs_tb.sv : register block and crossing testbench
// ============================================================================

module regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ilkley_pkg::*;

  // =========================================================================
  // Settings
  // =========================================================================

  localparam realtime CORE_PERIOD   = 1.0;
  localparam realtime RESET_MINIMUM = 20.0;   // 8 cycles of the slower clock
  localparam int      MAX_TRANSFERS = 200000;
  localparam int      SWEEP_STEPS   = 130;
  localparam realtime SWEEP_STEP    = 0.2;

  localparam logic [31:0] ID_VALUE  = 32'h494C_4B01;
  localparam logic [31:0] FULL      = 32'hFFFF_FFFF;

  // transfer classes
  localparam int CLASS_ID    = 0;
  localparam int CLASS_CORE  = 1;
  localparam int CLASS_BAD   = 2;
  localparam int CLASS_OTHER = 3;

  // reset kinds of the sweeps
  localparam int KIND_CORE   = 0;
  localparam int KIND_FABRIC = 1;
  localparam int KIND_BOTH   = 2;

  // =========================================================================
  // Clocks
  // =========================================================================

  // The fabric period carries a drift of a few picoseconds per cycle, so
  // that the phase between the clocks walks during a run.
  realtime fabric_period;
  realtime fabric_low;
  logic    core_clk;
  logic    fabric_clk;

  initial begin
    fabric_period = 2.5 + 0.001 * $urandom_range(0, 3);
    fabric_low    = fabric_period - 1.25;
    core_clk      = 1'b0;
    fabric_clk    = 1'b0;
  end

  initial begin
    #(0.001 * $urandom_range(1, 999));
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end
  end

  realtime core_edge_time;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  initial begin
    #(0.001 * $urandom_range(1, 2499));
    forever begin
      #1.25 fabric_clk = 1'b1;
      #(fabric_low) fabric_clk = 1'b0;
    end
  end

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        core_rst_sync_n;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic [12:0] pic_width;
  logic [12:0] pic_height;
  logic        ctu_128;
  logic [2:0]  stall;
  logic        unit_done;
  tb_header_t  last_header;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_sync_n)
  );

  regs dut (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .pic_width    (pic_width),
    .pic_height   (pic_height),
    .ctu_128      (ctu_128),
    .stall        (stall),
    .unit_done    (unit_done),
    .last_header  (last_header)
  );

  // =========================================================================
  // Failure reporting
  // =========================================================================

  int errors;

  task automatic fail(input string message);
    errors++;
    $error("%0.3f ns: %s", $realtime, message);
  endtask

  // =========================================================================
  // Core-side stimulus
  // =========================================================================

  // stall_mode 0 random, 1 all loops stalled, 2 none
  int stall_mode;
  int unit_done_percent;

  initial begin
    stall       = 3'd0;
    unit_done   = 1'b0;
    last_header = '0;
    stall_mode  = 0;
    unit_done_percent = 5;
  end

  always @(posedge core_clk) begin
    case (stall_mode)
      1:       stall <= 3'b111;
      2:       stall <= 3'b000;
      default: stall <= 3'($urandom);
    endcase
    unit_done <= ($urandom_range(0, 99) < unit_done_percent);
    if ($urandom_range(0, 15) == 0) begin
      last_header <= tb_header_t'({$urandom, $urandom});
    end
  end

  // =========================================================================
  // Transfer records
  // =========================================================================

  typedef struct {
    int          id;
    int          kind;
    bit          to_dut;
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    realtime     not_before;
    int          other_wait;
  } transfer_t;

  transfer_t transfers [MAX_TRANSFERS];
  bit        accepted  [MAX_TRANSFERS];
  bit        done      [MAX_TRANSFERS];
  bit        aborted   [MAX_TRANSFERS];
  bit        strobed   [MAX_TRANSFERS];
  logic [31:0] strobe_rdata [MAX_TRANSFERS];
  realtime   accept_time [MAX_TRANSFERS];
  realtime   done_time   [MAX_TRANSFERS];
  bit        response    [MAX_TRANSFERS];
  logic [31:0] read_data [MAX_TRANSFERS];
  int        next_id;
  int        current_core;

  transfer_t issue_queue [$];

  // outcome counters
  int count_okay;
  int count_error;
  int count_core_error;
  int count_aborted;
  int count_first_cycle;
  int count_pending_reset;
  int wait_least = 1000;
  int wait_most  = 0;

  function automatic int classify(input logic [11:0] addr, input logic [2:0] size, input bit to_dut);
    if (!to_dut) begin
      return CLASS_OTHER;
    end
    if (size != 3'b010 || addr[1:0] != 2'd0 || addr[11:6] != 6'd0 || addr[5:2] > 4'd8) begin
      return CLASS_BAD;
    end
    if (addr[5:2] == 4'd0) begin
      return CLASS_ID;
    end
    return CLASS_CORE;
  endfunction

  function automatic int issue(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                               input logic [2:0] size = 3'b010, input bit to_dut = 1'b1,
                               input realtime not_before = 0.0);
    transfer_t transfer;
    transfer.id         = next_id;
    transfer.kind       = classify(addr, size, to_dut);
    transfer.to_dut     = to_dut;
    transfer.addr       = addr;
    transfer.write      = write;
    transfer.size       = size;
    transfer.trans      = ($urandom_range(0, 3) == 0) ? 2'b11 : 2'b10;
    transfer.wdata      = wdata;
    transfer.not_before = not_before;
    transfer.other_wait = $urandom_range(0, 3);
    transfers[next_id]  = transfer;
    issue_queue.push_back(transfer);
    next_id++;
    return transfer.id;
  endfunction

  // =========================================================================
  // Reset history
  // =========================================================================

  realtime core_fall_time;
  realtime core_rise_time;
  realtime fabric_rise_time;
  realtime fabric_fall_time;

  initial begin
    core_fall_time   = 0.0;
    core_rise_time   = 0.0;
    fabric_rise_time = 0.0;
    fabric_fall_time = 0.0;
  end

  // The core reset may explain an ERROR if it was asserted at any time
  // from shortly before the transfer was accepted.
  function automatic bit core_reset_near(input realtime since);
    return !core_rst_n || core_rise_time >= since - 25.0;
  endfunction

  // An ERROR is certain where the fabric side has surely seen the reset and
  // not yet seen its release.
  function automatic bit core_reset_certain(input realtime at);
    if (!core_rst_n) begin
      return at - core_fall_time >= 8.0;
    end
    return at - core_rise_time <= 4.0 && core_rise_time - core_fall_time >= 8.0;
  endfunction

  // =========================================================================
  // Register model, updated on the core clock
  // =========================================================================

  logic [12:0] model_width;
  logic [12:0] model_height;
  logic        model_ctu_128;
  logic [31:0] model_status;
  logic [31:0] model_stall [3];
  logic [2:0]  stall_delayed;
  logic [31:0] model_units;

  int cover_collision [3];
  int cover_saturated [3];

  function automatic logic [31:0] model_read(input logic [3:0] index, input tb_header_t header);
    case (index)
      4'd1:    return {3'd0, model_height, 3'd0, model_width};
      4'd2:    return {31'd0, model_ctu_128};
      4'd3:    return model_status;
      4'd4:    return model_stall[0];
      4'd5:    return model_stall[1];
      4'd6:    return model_stall[2];
      4'd7:    return model_units;
      4'd8:    return {16'd0, header.tree, header.cu_log2h_m2, header.cu_log2w_m2,
                       header.log2h_m2, header.log2w_m2, header.comp};
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge core_clk) begin : model
    logic [3:0]  index;
    logic [31:0] wdata;
    bit          write;
    bit          access;
    transfer_t   expected;

    access = dut.access;
    index  = dut.request_index;
    write  = dut.request_write;
    wdata  = dut.request_wdata;

    if (!core_rst_sync_n) begin
      model_width    = 13'd4096;
      model_height   = 13'd2160;
      model_ctu_128  = 1'b0;
      model_status   = 32'd0;
      model_stall[0] = 32'd0;
      model_stall[1] = 32'd0;
      model_stall[2] = 32'd0;
      model_units    = 32'd0;
      stall_delayed  = 3'd0;
      if (access) begin
        fail("core access during core reset");
      end
    end else begin

      // crossing delivers the accepted transfer, once
      if (access) begin
        if (current_core < 0) begin
          fail("core access without a transfer");
        end else begin
          expected = transfers[current_core];
          if (strobed[current_core]) begin
            fail($sformatf("transfer %0d performed twice", current_core));
          end
          if (index != expected.addr[5:2] || write != expected.write ||
              (write && wdata != expected.wdata)) begin
            fail($sformatf("transfer %0d crossed as index %0d write %0b data %h, expected %0d %0b %h",
                           current_core, index, write, wdata,
                           expected.addr[5:2], expected.write, expected.wdata));
          end
          strobed[current_core]      = 1'b1;
          strobe_rdata[current_core] = model_read(index, last_header);
        end
      end

      // counters, one cycle behind the stall flags, a write wins
      for (int loop = 0; loop < 3; loop++) begin
        bit loop_write;
        loop_write = access && write && index == 4'(4 + loop);
        if (loop_write) begin
          if (stall_delayed[loop]) begin
            cover_collision[loop]++;
          end
          model_stall[loop] = wdata;
        end else if (stall_delayed[loop]) begin
          if (model_stall[loop] == FULL) begin
            cover_saturated[loop]++;
          end else begin
            model_stall[loop] = model_stall[loop] + 32'd1;
          end
        end
      end
      stall_delayed = stall;

      if (unit_done) begin
        model_units = model_units + 32'd1;
      end

      if (access && write) begin
        case (index)
          4'd1: begin
            model_width  = wdata[12:0];
            model_height = wdata[28:16];
          end
          4'd2: model_ctu_128 = wdata[0];
          4'd3: model_status  = model_status & ~wdata;
          default: ;
        endcase
      end
    end
  end

  // configuration outputs follow the model
  always @(negedge core_clk) begin
    if (core_rst_sync_n === 1'b1 && (pic_width !== model_width || pic_height !== model_height ||
                                     ctu_128 !== model_ctu_128)) begin
      fail($sformatf("configuration outputs %0d x %0d ctu_128 %0b, model %0d x %0d %0b",
                     pic_width, pic_height, ctu_128, model_width, model_height, model_ctu_128));
    end
  end

  // =========================================================================
  // AHB master and a second slave
  // =========================================================================

  bit          address_valid;
  transfer_t   address;
  bit          data_valid;
  transfer_t   data;
  int          other_count;
  bit          idle_sel;
  logic [11:0] idle_addr;
  logic [1:0]  idle_trans;
  bit          cancel_enable;

  initial begin
    address_valid = 1'b0;
    data_valid    = 1'b0;
    other_count   = 0;
    idle_sel      = 1'b0;
    idle_addr     = 12'd0;
    idle_trans    = 2'b00;
    hwdata        = 32'd0;
    next_id       = 0;
    current_core  = -1;
    cancel_enable = 1'b1;
  end

  assign hready = (data_valid && !data.to_dut) ? (other_count == 0) : hreadyout;
  assign hsel   = address_valid ? address.to_dut : idle_sel;
  assign haddr  = address_valid ? address.addr : idle_addr;
  assign htrans = address_valid ? address.trans : idle_trans;
  assign hwrite = address_valid ? address.write : idle_addr[0];
  assign hsize  = address_valid ? address.size : idle_addr[3:1];

  task automatic complete(input transfer_t transfer, input bit resp, input logic [31:0] rdata);
    int id;
    int wait_cycles;
    id = transfer.id;
    done[id]      = 1'b1;
    done_time[id] = $realtime;
    response[id]  = resp;
    read_data[id] = rdata;
    if (resp) begin
      count_error++;
    end else begin
      count_okay++;
    end
    case (transfer.kind)
      CLASS_ID: begin
        if (resp) begin
          fail($sformatf("transfer %0d to ID ended with ERROR", id));
        end
        if (!transfer.write && rdata !== ID_VALUE) begin
          fail($sformatf("ID read %h", rdata));
        end
        if (done_time[id] - accept_time[id] > 1.5 * fabric_period) begin
          fail($sformatf("ID transfer %0d took wait states", id));
        end
      end
      CLASS_BAD: begin
        if (!resp) begin
          fail($sformatf("transfer %0d to %h size %0d ended OKAY", id, transfer.addr, transfer.size));
        end
      end
      CLASS_CORE: begin
        if (resp) begin
          count_core_error++;
          if (!core_reset_near(accept_time[id])) begin
            fail($sformatf("transfer %0d to %h ended with ERROR without a core reset", id, transfer.addr));
          end
        end else begin
          if (core_reset_certain(accept_time[id])) begin
            fail($sformatf("transfer %0d accepted while the core was in reset ended OKAY", id));
          end
          wait_cycles = int'((done_time[id] - accept_time[id]) / fabric_period + 0.5) - 1;
          if (wait_cycles < wait_least) begin
            wait_least = wait_cycles;
          end
          if (wait_cycles > wait_most) begin
            wait_most = wait_cycles;
          end
          if (!strobed[id]) begin
            fail($sformatf("transfer %0d to %h ended OKAY but was not performed", id, transfer.addr));
          end else if (!transfer.write && rdata !== strobe_rdata[id]) begin
            fail($sformatf("transfer %0d read %h from %h, expected %h",
                           id, rdata, transfer.addr, strobe_rdata[id]));
          end
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge fabric_clk) begin : master
    bit ready_now;
    ready_now = hready;

    idle_sel   <= 1'($urandom_range(0, 1));
    idle_addr  <= 12'($urandom);
    idle_trans <= ($urandom_range(0, 3) == 0) ? 2'b01 : 2'b00;

    if (!fabric_rst_n) begin
      if (data_valid) begin
        aborted[data.id] = 1'b1;
        count_aborted++;
      end
      data_valid  <= 1'b0;
      other_count <= 0;
      if (!address_valid && issue_queue.size() > 0 && issue_queue[0].not_before <= $realtime) begin
        address       <= issue_queue.pop_front();
        address_valid <= 1'b1;
      end
    end else if (ready_now) begin
      if (data_valid) begin
        complete(data, data.to_dut ? hresp : 1'b0, hrdata);
      end
      data_valid <= address_valid;
      data       <= address;
      if (address_valid) begin
        accepted[address.id]    = 1'b1;
        accept_time[address.id] = $realtime;
        if (address.kind == CLASS_CORE) begin
          current_core = address.id;
        end
        if (!address.to_dut) begin
          other_count <= address.other_wait;
        end
        hwdata <= address.write ? address.wdata : 32'($urandom);
      end
      if (issue_queue.size() > 0 && issue_queue[0].not_before <= $realtime) begin
        address       <= issue_queue.pop_front();
        address_valid <= 1'b1;
      end else begin
        address_valid <= 1'b0;
      end
    end else begin
      if (data_valid && !data.to_dut && other_count > 0) begin
        other_count <= other_count - 1;
      end
      // The master may drop the next transfer in the first ERROR cycle.
      if (data_valid && data.to_dut && hresp && address_valid && cancel_enable &&
          1'($urandom_range(0, 1)) == 0) begin
        issue_queue.push_front(address);
        address_valid <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Protocol and crossing monitors
  // =========================================================================

  // a transfer that never ends
  realtime progress_time;

  always @(posedge fabric_clk) begin
    if (!data_valid || hready) begin
      progress_time = $realtime;
    end else if ($realtime - progress_time > 2000.0) begin
      fail($sformatf("transfer %0d stuck in wait states", data.id));
      $finish;
    end
  end

  // slave outputs during the bus reset
  always @(fabric_rst_n or hreadyout or hresp or posedge core_clk) begin
    if (fabric_rst_n === 1'b0) begin
      #0.001;
      if (fabric_rst_n === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("hreadyout low or hresp high during the fabric reset");
      end
    end
  end

  // two-cycle ERROR response
  bit error_first_seen;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      error_first_seen <= 1'b0;
    end else begin
      if (hreadyout === 1'bx || hresp === 1'bx) begin
        fail("slave response unknown after reset");
      end
      if (error_first_seen && !(hresp && hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (hresp && hreadyout && !error_first_seen) begin
        fail("ERROR response without its first cycle");
      end
      error_first_seen <= hresp && !hreadyout;
    end
  end

  // Held address and write data must not move while the core side is in a
  // handshake, and held read data must not move while the fabric side may
  // sample it.
  logic [36:0] held_previous;
  logic [31:0] rdata_previous;
  realtime     held_change_time;
  realtime     rdata_change_time;

  logic [36:0] held_seen;
  logic [31:0] rdata_seen;

  // Each bank changes only on its own clock's rising edge, which a sample
  // half a cycle later dates.
  always @(negedge fabric_clk) begin
    if ({dut.request_index, dut.request_write, dut.request_wdata} !== held_seen) begin
      held_change_time = $realtime - 1.25;
    end
    held_seen = {dut.request_index, dut.request_write, dut.request_wdata};
  end

  always @(negedge core_clk) begin
    if (dut.response_rdata !== rdata_seen) begin
      rdata_change_time = $realtime - CORE_PERIOD / 2.0;
    end
    rdata_seen = dut.response_rdata;
  end

  always @(posedge core_clk) begin
    logic [36:0] held;
    held = {dut.request_index, dut.request_write, dut.request_wdata};
    if (core_rst_sync_n === 1'b1 && held_previous !== held &&
        (dut.u_core.u_request_sync.stage1 || dut.u_core.u_request_sync.stage2 || dut.acknowledge)) begin
      fail("held address or write data changed during a core handshake");
    end
    // The core side sees the bus reset two of its cycles after assertion.
    if (dut.access && !fabric_rst_n && $realtime - fabric_fall_time > 2.0 * CORE_PERIOD) begin
      fail("core access started while the fabric side was in reset");
    end
    if (dut.access && $realtime - held_change_time < CORE_PERIOD) begin
      fail("core used held data within a cycle of a change");
    end
    held_previous = held;
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n === 1'b1 && rdata_previous !== dut.response_rdata &&
        (dut.u_fabric.u_acknowledge_sync.stage1 || dut.u_fabric.u_acknowledge_sync.stage2)) begin
      fail("held read data changed while the fabric side may sample it");
    end
    if (fabric_rst_n === 1'b1 && dut.u_fabric.load_core && $realtime - rdata_change_time < fabric_period) begin
      fail("fabric sampled read data within a cycle of a change");
    end
    rdata_previous = dut.response_rdata;
  end

  // =========================================================================
  // Handshake phase coverage at reset assertion
  // =========================================================================

  // 0 idle, 1 request in flight, 2 request seen, 3 acknowledge in flight,
  // 4 request fallen, 5 acknowledge fall in flight
  int cover_phase [3][6];

  function automatic int handshake_phase();
    bit request;
    bit request_seen;
    bit acknowledge;
    bit acknowledge_seen;
    request          = dut.request;
    request_seen     = dut.u_core.u_request_sync.stage2;
    acknowledge      = dut.acknowledge;
    acknowledge_seen = dut.u_fabric.u_acknowledge_sync.stage2;
    if (request && !acknowledge && !request_seen) return 1;
    if (request && !acknowledge) return 2;
    if (request) return 3;
    if (acknowledge) return 4;
    if (acknowledge_seen || dut.u_fabric.u_acknowledge_sync.stage1) return 5;
    return 0;
  endfunction

  // =========================================================================
  // Sequences
  // =========================================================================

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_quiet();
    while (issue_queue.size() > 0 || address_valid || data_valid) begin
      @(posedge fabric_clk);
    end
    wait_fabric(1);
  endtask

  task automatic wait_done(input int id);
    while (!done[id] && !aborted[id]) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic read_all();
    for (int index = 0; index <= 8; index++) begin
      void'(issue(12'(index * 4), 1'b0, 32'd0));
    end
    wait_quiet();
  endtask

  // writable registers and their core index
  function automatic logic [11:0] random_core_address();
    return 12'(4 * $urandom_range(1, 8));
  endfunction

  // bus reset: asserted at any time, released just after a fabric edge
  task automatic fabric_reset(input realtime length);
    realtime start;
    fabric_rst_n     = 1'b0;
    fabric_fall_time = $realtime;
    start            = $realtime;
    @(posedge fabric_clk);
    while ($realtime < start + length) begin
      @(posedge fabric_clk);
    end
    #0.05;
    fabric_rst_n     = 1'b1;
    fabric_rise_time = $realtime;
  endtask

  // the access for the first cycle after a reset, presented before it ends
  task automatic first_cycle_access(input int choice);
    case (choice % 3)
      0:       void'(issue(12'h000, 1'b0, 32'd0, 3'b010, 1'b1, 0.0));
      1:       void'(issue(random_core_address(), 1'b0, 32'd0, 3'b010, 1'b1, 0.0));
      default: void'(issue(random_core_address(), 1'b1, $urandom, 3'b010, 1'b1, 0.0));
    endcase
  endtask

  // Raise the core reset for the given length and present a core access so
  // that it is sampled in the first fabric cycle after the release.
  task automatic core_reset(input realtime length, input bit access_after);
    realtime release_time;
    int      id;
    core_rst_n     = 1'b0;
    core_fall_time = $realtime;
    release_time   = $realtime + length;
    if (access_after) begin
      id = issue(random_core_address(), 1'($urandom_range(0, 1)), $urandom, 3'b010, 1'b1,
                 release_time - fabric_period + 0.002);
    end
    #(length);
    core_rst_n     = 1'b1;
    core_rise_time = $realtime;
    if (access_after) begin
      wait_done(id);
      if (accepted[id] && accept_time[id] - release_time < fabric_period) begin
        count_first_cycle++;
      end
    end
  endtask

  // After a core reset, repeat a read until the core side answers.
  task automatic wait_core_up();
    int      id;
    int      tries;
    tries = 0;
    do begin
      id = issue(12'h01C, 1'b0, 32'd0);
      wait_done(id);
      tries++;
    end while (response[id] && tries < 20);
    if (response[id]) begin
      fail("core registers still refused after a core reset");
    end
  endtask

  task automatic check_first_cycle_accepted(input int id, input realtime release_time);
    wait_done(id);
    if (!accepted[id] || accept_time[id] - release_time > fabric_period) begin
      fail($sformatf("transfer %0d presented at the reset's end was not taken in the first cycle (accepted %0b at %0.3f, release %0.3f)", id, accepted[id], accept_time[id], release_time));
    end else begin
      count_first_cycle++;
    end
  endtask

  // --------------------------------------------------------------- sequences

  task automatic test_registers();
    logic [31:0] patterns [4];
    patterns[0] = FULL;
    patterns[1] = 32'd0;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;

    stall_mode        = 2;
    unit_done_percent = 0;
    wait_fabric(4);
    read_all();

    foreach (patterns[p]) begin
      for (int index = 0; index <= 8; index++) begin
        void'(issue(12'(index * 4), 1'b1, patterns[p]));
      end
      read_all();
    end

    for (int round = 0; round < 20; round++) begin
      void'(issue(random_core_address(), 1'b1, $urandom));
      void'(issue(random_core_address(), 1'b0, 32'd0));
    end
    wait_quiet();
    stall_mode        = 0;
    unit_done_percent = 5;
  endtask

  task automatic test_errors();
    logic [11:0] addresses [10];
    addresses = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006, 12'h023};
    foreach (addresses[a]) begin
      void'(issue(addresses[a], 1'($urandom_range(0, 1)), $urandom));
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        void'(issue(12'h000, 1'b0, 32'd0, 3'(size)));
        void'(issue(random_core_address(), 1'($urandom_range(0, 1)), $urandom, 3'(size)));
      end
    end
    wait_quiet();

    // error followed directly by good transfers
    for (int round = 0; round < 40; round++) begin
      void'(issue(12'h044, 1'b0, 32'd0));
      void'(issue(12'h000, 1'b0, 32'd0));
      void'(issue(random_core_address(), 1'($urandom_range(0, 1)), $urandom));
      void'(issue(12'h004, 1'b0, 32'd0, 3'b001));
      void'(issue(random_core_address(), 1'b0, 32'd0));
    end
    wait_quiet();
  endtask

  task automatic random_traffic(input int count);
    for (int n = 0; n < count; n++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 55) begin
        void'(issue(random_core_address(), 1'($urandom_range(0, 1)), $urandom));
      end else if (pick < 70) begin
        void'(issue(12'h000, 1'($urandom_range(0, 1)), $urandom));
      end else if (pick < 80) begin
        void'(issue(12'($urandom), 1'($urandom_range(0, 1)), $urandom, 3'($urandom)));
      end else begin
        void'(issue(12'($urandom), 1'($urandom_range(0, 1)), $urandom, 3'b010, 1'b0));
      end
    end
  endtask

  task automatic test_back_to_back();
    random_traffic(3000);
    wait_quiet();
  endtask

  task automatic test_counters();
    // saturation
    stall_mode = 1;
    void'(issue(12'h010, 1'b1, 32'hFFFF_FFF0));
    void'(issue(12'h014, 1'b1, 32'hFFFF_FFE0));
    void'(issue(12'h018, 1'b1, 32'hFFFF_FFFE));
    wait_quiet();
    wait_fabric(30);
    read_all();
    for (int index = 4; index <= 6; index++) begin
      int id;
      id = issue(12'(index * 4), 1'b0, 32'd0);
      wait_done(id);
      if (read_data[id] !== FULL) begin
        fail($sformatf("stall counter %0d read %h after saturation", index - 4, read_data[id]));
      end
    end

    // writes while every loop stalls
    for (int round = 0; round < 60; round++) begin
      void'(issue(12'(4 * $urandom_range(4, 6)), 1'b1, ($urandom_range(0, 3) == 0) ? FULL : $urandom));
      void'(issue(12'(4 * $urandom_range(4, 6)), 1'b0, 32'd0));
    end
    wait_quiet();

    // unit counter under a high event rate
    unit_done_percent = 60;
    stall_mode        = 0;
    random_traffic(200);
    wait_quiet();
    unit_done_percent = 5;
  endtask

  // One reset kind swept across the handshake of a core transfer.
  task automatic sweep(input int kind);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      int          id;
      int          first;
      realtime     offset;
      realtime     core_length;
      logic [11:0] address;

      wait_fabric($urandom_range(4, 12));
      address = random_core_address();
      id      = issue(address, step[0], $urandom);
      wait (accepted[id]);
      offset = accept_time[id] + step * SWEEP_STEP + 0.001 * $urandom_range(0, 199) - $realtime;
      if (offset > 0.0) begin
        #(offset);
      end
      cover_phase[kind][handshake_phase()]++;

      case (kind)
        KIND_CORE: begin
          core_reset(RESET_MINIMUM, 1'b1);
          wait_done(id);
          wait_core_up();
        end
        KIND_FABRIC: begin
          fork
            fabric_reset(RESET_MINIMUM);
            begin
              wait_fabric(2);
              first = next_id;
              first_cycle_access(step);
            end
          join
          check_first_cycle_accepted(first, fabric_rise_time);
        end
        default: begin
          core_length = RESET_MINIMUM + 0.001 * $urandom_range(0, 5000);
          fork
            fabric_reset(RESET_MINIMUM);
            core_reset(core_length, 1'b0);
            begin
              wait_fabric(2);
              first = next_id;
              first_cycle_access(step);
            end
          join
          check_first_cycle_accepted(first, fabric_rise_time);
          wait_core_up();
        end
      endcase
      wait_quiet();
      read_all();
    end
  endtask

  // Traffic with both resets at random times and lengths.
  task automatic test_random_resets(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      random_traffic(20);
      wait_fabric($urandom_range(2, 30));
      case ($urandom_range(0, 2))
        0: core_reset(RESET_MINIMUM + 0.001 * $urandom_range(0, 40000), 1'($urandom_range(0, 1)));
        1: fabric_reset(RESET_MINIMUM + 0.001 * $urandom_range(0, 40000));
        default: begin
          fork
            core_reset(RESET_MINIMUM + 0.001 * $urandom_range(0, 40000), 1'b0);
            begin
              #(0.001 * $urandom_range(0, 30000));
              fabric_reset(RESET_MINIMUM + 0.001 * $urandom_range(0, 20000));
            end
          join
        end
      endcase
      wait_quiet();
      wait_core_up();
      read_all();
    end
  endtask

  // Core resets below the specified minimum, which the fabric side may never
  // see. A request pending at the assertion must still end with ERROR.
  task automatic test_short_core_resets(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      int id;
      bit pending;
      wait_fabric($urandom_range(4, 12));
      id = issue(random_core_address(), 1'($urandom_range(0, 1)), $urandom);
      wait (accepted[id]);
      #(0.001 * $urandom_range(0, 12000));
      // keep clear of a core edge, where pending would be ambiguous
      if ($realtime - core_edge_time < 0.01 || core_edge_time + CORE_PERIOD - $realtime < 0.01) begin
        #0.02;
      end
      pending        = dut.request && !dut.acknowledge && !done[id];
      core_rst_n     = 1'b0;
      core_fall_time = $realtime;
      #(0.001 * $urandom_range(300, 6000));
      core_rst_n     = 1'b1;
      core_rise_time = $realtime;
      wait_done(id);
      if (pending) begin
        count_pending_reset++;
        if (!response[id]) begin
          fail($sformatf("transfer %0d pending at a core reset ended OKAY", id));
        end
      end
      wait_core_up();
      read_all();
    end
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    // An edge on the reset clears the reset synchronizer's random start.
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b0;
    errors       = 0;
    #0.001;
    core_rst_n   = 1'b0;

    // power-up from an unknown state, both resets together
    #(RESET_MINIMUM + 0.001 * $urandom_range(0, 5000));
    core_rst_n     = 1'b1;
    core_rise_time = $realtime;
    @(posedge fabric_clk);
    #0.05;
    fabric_rst_n     = 1'b1;
    fabric_rise_time = $realtime;
    wait_core_up();

    test_registers();
    $display("registers done, %0d errors", errors);
    test_errors();
    $display("error responses done, %0d errors", errors);
    test_back_to_back();
    $display("back-to-back traffic done, %0d errors", errors);
    test_counters();
    $display("counters done, %0d errors", errors);
    sweep(KIND_CORE);
    $display("core reset sweep done, %0d errors", errors);
    sweep(KIND_FABRIC);
    $display("fabric reset sweep done, %0d errors", errors);
    sweep(KIND_BOTH);
    $display("joint reset sweep done, %0d errors", errors);
    test_random_resets(60);
    $display("random resets done, %0d errors", errors);
    test_short_core_resets(100);
    $display("short core resets done, %0d errors", errors);

    // coverage
    for (int loop = 0; loop < 3; loop++) begin
      if (cover_collision[loop] == 0) begin
        fail($sformatf("no write met an increment on stall counter %0d", loop));
      end
      if (cover_saturated[loop] == 0) begin
        fail($sformatf("stall counter %0d never held at its maximum", loop));
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 6; phase++) begin
        if (cover_phase[kind][phase] == 0) begin
          fail($sformatf("reset kind %0d never met handshake phase %0d", kind, phase));
        end
      end
    end

    $display("transfers %0d: OKAY %0d, ERROR %0d (core %0d), aborted %0d, first-cycle %0d, pending at short reset %0d",
             next_id, count_okay, count_error, count_core_error, count_aborted, count_first_cycle,
             count_pending_reset);
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset kind %0d phases %0d %0d %0d %0d %0d %0d", kind,
               cover_phase[kind][0], cover_phase[kind][1], cover_phase[kind][2],
               cover_phase[kind][3], cover_phase[kind][4], cover_phase[kind][5]);
    end
    $display("wait states of core transfers ending OKAY: %0d to %0d", wait_least, wait_most);
    $display("collisions %0d %0d %0d, saturated cycles %0d %0d %0d",
             cover_collision[0], cover_collision[1], cover_collision[2],
             cover_saturated[0], cover_saturated[1], cover_saturated[2]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
