// Self-checking top-level testbench of the posted-interrupt stash unit.
module isu_tb;
  import isu_pkg::*;
  import isu_tb_pkg::*;
  import isu_tb_mesh::*;
  import isu_tb_axi::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_ACCEPTED = 16'h010;
  localparam logic [15:0] REG_MERGES = 16'h014;
  localparam logic [15:0] REG_STASHES = 16'h018;
  localparam logic [15:0] REG_NOTIFICATIONS = 16'h01C;
  localparam logic [15:0] REG_SNOOPS = 16'h020;
  localparam logic [15:0] REG_FETCHES = 16'h024;
  localparam logic [15:0] REG_WRITE_BACKS = 16'h028;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h030;
  localparam logic [15:0] REG_ERROR_LOG = 16'h034;
  localparam logic [15:0] REG_SENSOR = 16'h040;
  localparam logic [15:0] REG_ALARM_STICKY = 16'h044;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4953_5501;
  localparam logic [31:0] STATUS_TX_ACTIVE = 32'h1;
  localparam logic [31:0] STATUS_RX_ACTIVE = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h4;
  localparam logic [31:0] STATUS_NTF_WAITING = 32'h8;
  localparam logic [31:0] STATUS_LINKED_IDLE = STATUS_TX_ACTIVE | STATUS_RX_ACTIVE | STATUS_IDLE;
  localparam logic [6:0] NODE_ID = 7'h05;
  localparam logic [6:0] HOME_NID = 7'h21;

  localparam int WATCHDOG_CYCLES = 100000;
  localparam int NTF_LOW_LIMIT = 64;       // longest run of low ntf_ready that the integration notes allow

  // CLOCKS AND RESET
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic clk_sensor = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clken = 1'b0;

  // PORTS
  logic                ing_valid = 1'b0;
  logic [63:0]         ing_data = '0;
  logic                ing_ready;
  logic                link_tx_activereq;
  logic                link_tx_activeack = 1'b0;
  logic                link_rx_activereq = 1'b0;
  logic                link_rx_activeack;
  logic                req_flitv;
  logic [REQ_W-1:0]    req_flit;
  logic                req_lcrdv = 1'b0;
  logic                rspin_flitv = 1'b0;
  logic [RSP_W-1:0]    rspin_flit = '0;
  logic                rspin_lcrdv;
  logic                snp_flitv = 1'b0;
  logic [SNP_W-1:0]    snp_flit = '0;
  logic                snp_lcrdv;
  logic                rspout_flitv;
  logic [RSP_W-1:0]    rspout_flit;
  logic                rspout_lcrdv = 1'b0;
  logic                datin_flitv = 1'b0;
  logic [DAT_W-1:0]    datin_flit = '0;
  logic                datin_lcrdv;
  logic                datout_flitv;
  logic [DAT_W-1:0]    datout_flit;
  logic                datout_lcrdv = 1'b0;
  logic                ntf_valid;
  logic [31:0]         ntf_data;
  logic                ntf_ready = 1'b0;
  logic                axi_awvalid = 1'b0;
  logic                axi_awready;
  logic [15:0]         axi_awaddr = '0;
  logic                axi_wvalid = 1'b0;
  logic                axi_wready;
  logic [31:0]         axi_wdata = '0;
  logic [3:0]          axi_wstrb = '0;
  logic                axi_bvalid;
  logic                axi_bready = 1'b0;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid = 1'b0;
  logic                axi_arready;
  logic [15:0]         axi_araddr = '0;
  logic                axi_rvalid;
  logic                axi_rready = 1'b0;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic [9:0]          pmc_temp_code;
  logic                pmc_temp_valid;
  logic                pmc_alarm;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  isu dut (.*);

  // BENCH MODELS
  isu_ref_model::scoreboard board;
  mesh home;
  axi_master axi;

  longint cycle = 0;
  string test_name = "workload";
  int seed = 1;

  typedef struct {
    logic [63:0] data;
    longint      due;
  } ingress_t;

  ingress_t ingress_queue [$];
  int unsigned accepted = 0;
  longint taken_at [addr_t];                // first message of each line taken on ing, while the home keeps its log
  longint last_accept_at = 0;
  int unsigned accepted_at_read = 0;
  int unsigned ready_low_cycles = 0;

  int ntf_ready_percent = 100;
  bit ntf_ready_varies = 0;                // high in 30 to 60% of cycles, never low for more than 64 in a row
  int ntf_low_cycles = 0;
  bit ntf_hold = 0;
  longint ntf_pulse_at = -1;               // ntf_ready is high in this cycle, held or not
  bit ntf_waiting = 0;
  logic [31:0] ntf_data_held = '0;
  longint ntf_offered_at = 0;              // first cycle of the notification on ntf_valid
  int unsigned notifications = 0;

  typedef struct {
    longint              at;
    longint              offered;
    logic [CORE_W-1:0]   core;
    logic [VECTOR_W-1:0] nv;
  } notice_t;

  notice_t ntf_log [$];

  longint reset_since = 0;
  int unsigned fetches_at_reset = 0;
  int unsigned temp_pulses = 0;
  logic [9:0] temp_code_seen = '0;
  logic temp_valid_last = 1'b0;
  int unsigned sensor_edges = 0;

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The sensor clock runs at 40 ns, with a phase unrelated to clk
  initial begin
    #3.3;
    forever begin
      #20.0;
      clk_sensor = ~clk_sensor;
    end
  end

  always @(posedge clk_sensor) begin
    sensor_edges++;
  end

  // The generated clock clk_reg assumes that reg_clken is high in every other cycle
  assert property (@(posedge clk) disable iff (cycle < 2) reg_clken != $past(reg_clken))
    else $error("reg_clken does not alternate");

  // CYCLE LOOP
  // Inputs change at the falling edge of clk and outputs are read a quarter period
  // later, so every value read is the one that the next rising edge takes.
  always @(negedge clk) begin
    cycle++;
    board.now = cycle;
    home.now = cycle;
    axi.now = cycle;
    drive_cycle();
    #(period_ns / 4.0);
    sample_cycle();
  end

  function void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $finish;
  endfunction

  function void drive_cycle();
    mesh_ports_t to_unit;
    axi_out_t to_slave;

    // register clock phase
    reg_clken = ~reg_clken;

    if (!rst_n) begin
      ing_valid = 1'b0;
      ntf_ready = 1'b0;
      link_tx_activeack = 1'b0;
      link_rx_activereq = 1'b0;
      req_lcrdv = 1'b0;
      rspout_lcrdv = 1'b0;
      datout_lcrdv = 1'b0;
      snp_flitv = 1'b0;
      rspin_flitv = 1'b0;
      datin_flitv = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    // mesh stop and home
    home.drive(to_unit);
    link_tx_activeack = to_unit.link_tx_activeack;
    link_rx_activereq = to_unit.link_rx_activereq;
    req_lcrdv = to_unit.req_lcrdv;
    rspout_lcrdv = to_unit.rspout_lcrdv;
    datout_lcrdv = to_unit.datout_lcrdv;
    snp_flitv = to_unit.snp_flitv;
    snp_flit = to_unit.snp_flitv ? to_unit.snp_flit : SNP_W'({$urandom, $urandom, $urandom});
    rspin_flitv = to_unit.rspin_flitv;
    rspin_flit = to_unit.rspin_flitv ? to_unit.rspin_flit : RSP_W'({$urandom, $urandom});
    datin_flitv = to_unit.datin_flitv;
    if (to_unit.datin_flitv) begin
      datin_flit = to_unit.datin_flit;
    end

    // ingress
    ing_valid = ingress_queue.size() > 0 && ingress_queue[0].due <= cycle;
    ing_data = ing_valid ? ingress_queue[0].data : {$urandom, $urandom};

    // notification sink
    if (ntf_ready_varies) begin
      ntf_ready = ntf_low_cycles >= NTF_LOW_LIMIT || $urandom_range(99) < $urandom_range(60, 30);
      ntf_low_cycles = ntf_ready ? 0 : ntf_low_cycles + 1;
    end else begin
      ntf_ready = (!ntf_hold && $urandom_range(99) < ntf_ready_percent) || cycle == ntf_pulse_at;
    end

    // AXI4-Lite, before each rising edge of clk_reg
    if (reg_clken) begin
      axi.drive(to_slave);
      axi_awvalid = to_slave.awvalid;
      axi_awaddr = to_slave.awaddr;
      axi_wvalid = to_slave.wvalid;
      axi_wdata = to_slave.wdata;
      axi_wstrb = to_slave.wstrb;
      axi_bready = to_slave.bready;
      axi_arvalid = to_slave.arvalid;
      axi_araddr = to_slave.araddr;
      axi_rready = to_slave.rready;
    end
  endfunction

  function void sample_cycle();
    unit_ports_t from_unit;
    axi_in_t from_slave;

    if (!rst_n) begin
      check_quiet_in_reset();
      return;
    end

    // mesh stop and home
    from_unit.link_tx_activereq = link_tx_activereq;
    from_unit.link_rx_activeack = link_rx_activeack;
    from_unit.req_flitv = req_flitv;
    from_unit.req_flit = req_flit;
    from_unit.rspout_flitv = rspout_flitv;
    from_unit.rspout_flit = rspout_flit;
    from_unit.datout_flitv = datout_flitv;
    from_unit.datout_flit = datout_flit;
    from_unit.snp_lcrdv = snp_lcrdv;
    from_unit.rspin_lcrdv = rspin_lcrdv;
    from_unit.datin_lcrdv = datin_lcrdv;
    home.sample(from_unit);

    // ingress
    if (!ing_ready) begin
      ready_low_cycles++;
    end
    if (ing_valid && ing_ready) begin
      if (ing_data[63:ING_RSVD_LSB] == '0) begin
        board.message(ing_data[ING_ADDR_LSB +: LINE_ADDR_W], ing_data[ING_VECTOR_LSB +: VECTOR_W]);
      end
      if (home.keep_log && !taken_at.exists(ing_data[ING_ADDR_LSB +: LINE_ADDR_W])) begin
        taken_at[ing_data[ING_ADDR_LSB +: LINE_ADDR_W]] = cycle;
      end
      void'(ingress_queue.pop_front());
      accepted++;
      last_accept_at = cycle;
    end

    // notification sink
    if (ntf_waiting && (!ntf_valid || ntf_data !== ntf_data_held)) begin
      fail("ntf_valid or ntf_data changes before ntf_ready");
    end
    if (ntf_valid && !ntf_waiting) begin
      ntf_offered_at = cycle;
    end
    if (ntf_valid) begin
      if (ntf_data[31:16] !== '0 || ntf_data[7] !== 1'b0) begin
        fail($sformatf("notification %08h has reserved bits set", ntf_data));
      end
      if (ntf_ready) begin
        board.notification(ntf_data[NTF_CORE_LSB +: CORE_W], ntf_data[NTF_NV_LSB +: VECTOR_W], cycle);
        notifications++;
        if (home.keep_log) begin
          ntf_log.push_back('{at: cycle, offered: ntf_offered_at, core: ntf_data[NTF_CORE_LSB +: CORE_W], nv: ntf_data[NTF_NV_LSB +: VECTOR_W]});
        end
      end
    end
    ntf_waiting = ntf_valid && !ntf_ready;
    ntf_data_held = ntf_data;

    // AXI4-Lite
    if (reg_clken) begin
      from_slave.awready = axi_awready;
      from_slave.wready = axi_wready;
      from_slave.bvalid = axi_bvalid;
      from_slave.bresp = axi_bresp;
      from_slave.arready = axi_arready;
      from_slave.rvalid = axi_rvalid;
      from_slave.rdata = axi_rdata;
      from_slave.rresp = axi_rresp;
      axi.sample(from_slave);
      if (axi.ar_at == cycle) begin
        accepted_at_read = accepted;
      end
    end

    // power controller
    if (pmc_temp_valid) begin
      if (temp_valid_last) begin
        fail("pmc_temp_valid is high for two cycles in a row");
      end
      temp_pulses++;
      temp_code_seen = pmc_temp_code;
    end
    temp_valid_last = pmc_temp_valid;
  endfunction

  // No port accepts a transfer, and no link is active, while rst_n is low. The
  // handshake outputs drop at once; a registered output after the first clock edge.
  function void check_quiet_in_reset();
    reset_since++;
    if (ing_ready || ntf_valid || snp_lcrdv || rspin_lcrdv || datin_lcrdv) begin
      fail("ing_ready, ntf_valid or a link credit is high in reset");
    end
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("an AXI ready or valid is high in reset");
    end
    if (link_tx_activereq || link_rx_activeack || req_flitv || rspout_flitv || datout_flitv) begin
      fail("a CHI link is active or a flit is sent in reset");
    end
    if (pmc_temp_valid && reset_since > 1) begin
      fail("pmc_temp_valid is high in reset");
    end
  endfunction

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: the run is not done after %0d cycles", WATCHDOG_CYCLES));
  end

  // COMMON TASKS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function void send(addr_t addr, logic [VECTOR_W-1:0] vector, int delay = 0);
    ingress_t item;
    item.data = message(addr, vector);
    item.due = cycle + delay;
    ingress_queue.push_back(item);
  endfunction

  function void send_reserved(addr_t addr, logic [VECTOR_W-1:0] vector, logic [9:0] reserved);
    ingress_t item;
    item.data = message(addr, vector);
    item.data[63:ING_RSVD_LSB] = reserved;
    item.due = cycle;
    ingress_queue.push_back(item);
  endfunction

  function automatic logic [VECTOR_W-1:0] any_vector();
    return VECTOR_W'($urandom);
  endfunction

  // Wait until nothing is queued, the home is idle and the unit has been silent a while
  task automatic settle(int quiet = 24, int limit = 4000);
    longint start = cycle;
    forever begin
      @(posedge clk);
      if (ingress_queue.size() == 0 && home.idle() && board.open_work() == 0 && !ntf_valid &&
          cycle - home.last_unit_flit_at >= quiet && cycle - last_accept_at >= quiet && !axi.write_busy && !axi.read_busy) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("the unit does not settle within %0d cycles (%0d open at the model, home idle %b, %0d messages queued)",
                       limit, board.open_work(), home.idle(), ingress_queue.size()));
      end
    end
  endtask

  task automatic wait_snoops(int unsigned count, int limit = 400);
    longint start = cycle;
    while (home.snoops_answered < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("snoop not answered within %0d cycles", limit));
      end
    end
  endtask

  // Take every line back from the unit, then judge the whole run
  task automatic flush();
    addr_t held [$];
    for (int round = 0; round < 8; round++) begin
      settle();
      board.held_lines(held);
      if (held.size() == 0) begin
        return;
      end
      foreach (held[index]) begin
        home.guest(held[index], GUEST_READ);
      end
    end
    fail("lines remain held after eight rounds of snoops");
  endtask

  task automatic finish_run();
    ntf_hold = 0;
    ntf_ready_percent = 100;
    ntf_ready_varies = 0;
    home.hold_reads = 0;
    home.hold_write_backs = 0;
    flush();
    board.final_check();
    home.check_memory();
    board.summary();
    home.summary();
    $display("BENCH PASS");
    $finish;
  endtask

  // REGISTER ACCESS
  task automatic write_register_raw(logic [15:0] addr, logic [31:0] data, logic [3:0] strobes, write_order_t order,
                                    output logic [1:0] resp);
    axi.start_write(addr, data, strobes, order);
    while (axi.write_busy) begin
      @(posedge clk);
    end
    resp = axi.write_resp;
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    write_register_raw(addr, data, 4'hF, AW_WITH_W, resp);
    if (resp !== OKAY) begin
      fail($sformatf("write of %08h to register %03h gives resp %02b", data, addr, resp));
    end
  endtask

  task automatic read_register_raw(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi.start_read(addr);
    while (axi.read_busy) begin
      @(posedge clk);
    end
    data = axi.read_data;
    resp = axi.read_resp;
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    read_register_raw(addr, data, resp);
    if (resp !== OKAY) begin
      fail($sformatf("read of register %03h gives resp %02b", addr, resp));
    end
  endtask

  task automatic expect_register(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, data, expected, mask));
    end
  endtask

  function automatic logic [31:0] error_entry(logic [3:0] code, logic [7:0] info);
    return {1'b1, 3'd0, code, 16'd0, info};
  endfunction

  // Clear ERROR_LOG and take the count before an error is provoked
  task automatic clear_error_log(output logic [31:0] errors);
    write_register(REG_ERROR_LOG, 32'h8000_0000);
    read_register(REG_ERROR_COUNT, errors);
  endtask

  task automatic expect_logged(logic [31:0] errors, logic [3:0] code, logic [7:0] info);
    settle();
    expect_register(REG_ERROR_COUNT, errors + 1);
    expect_register(REG_ERROR_LOG, error_entry(code, info));
  endtask

  task automatic set_node_ids();
    write_register(REG_CTRL, {17'd0, HOME_NID, 1'b0, NODE_ID});
    home.node_id = NODE_ID;
    home.home_nid = HOME_NID;
  endtask

  // RESET
  // rst_n is asserted between clock edges; the mesh stop, the home and the AXI
  // master are reset with it, and the unit's lines and merges are lost
  task automatic start_reset();
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    reset_since = 0;
    board.reset();
    home.reset();
    axi.reset();
    ingress_queue.delete();
    ntf_waiting = 0;
    accepted = 0;
    fetches_at_reset = home.fetches;
  endtask

  task automatic end_reset();
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic apply_reset();
    start_reset();
    cycles(8);
    end_reset();
  endtask

  task automatic wait_link(int limit = 200);
    longint start = cycle;
    while (!home.linked() || !home.credits_home()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("the CHI links do not come up with their credits");
      end
    end
  endtask

  task automatic setup();
    apply_reset();
    wait_link();
    expect_register(REG_ID, ID_VALUE);
    set_node_ids();
  endtask

  // Make the unit hold a line: a message to a line with ON set installs it
  task automatic install(addr_t addr);
    install_with(addr, any_vector());
  endtask

  task automatic install_with(addr_t addr, logic [VECTOR_W-1:0] vector);
    send(addr, vector);
    settle();
    if (!board.holds(addr)) begin
      fail($sformatf("line %012h is not held after its install fill", addr));
    end
  endtask

  task automatic uncontended_snoop(addr_t addr, guest_kind_t kind);
    int unsigned answered = home.snoops_answered;
    settle();
    wait_link();
    home.guest(addr, kind, 0, 1);
    wait_snoops(answered + 1);
    settle();
  endtask

  // WORKLOAD
  localparam int LONG_TRIP_CYCLES = 60;
  localparam real LONG_TRIP_TARGET = 500.0;

  // Stash copy-backs over a window of 1000 cycles, with DAT out carrying
  // nothing else. The bench must offer a message for a new line in every
  // cycle of the window, so that only the unit can limit the rate.
  task automatic stash_window(string name, output real rate);
    int unsigned stashes_start = home.stash_copy_backs;
    int unsigned others_start = home.snoop_data_flits + home.write_back_flits;
    int unsigned requests_start = home.request_flits;
    int unsigned waits_start = home.data_credit_waits;
    int unsigned dry_cycles = 0;
    longint window_start = cycle;
    real fetches_open = 0;
    real copy_backs_open = 0;

    ready_low_cycles = 0;
    repeat (1000) begin
      @(posedge clk);
      if (ingress_queue.size() == 0) begin
        dry_cycles++;
      end
      fetches_open += real'(home.fetches_open());
      copy_backs_open += real'(home.write_back_by_txn.size());
    end
    rate = real'(home.stash_copy_backs - stashes_start) * 1000.0 / real'(cycle - window_start);
    $display("%s window: %0d stash copy-backs and %0d REQ flits in %0d cycles, %0d cycles with CompData waiting for DAT-in credits, ing_ready low in %0d cycles",
             name, home.stash_copy_backs - stashes_start, home.request_flits - requests_start, cycle - window_start,
             home.data_credit_waits - waits_start, ready_low_cycles);
    $display("%s window: on average %0.1f ReadUnique without CompAck and %0.1f WriteBackFull without their last data beat",
             name, fetches_open / 1000.0, copy_backs_open / 1000.0);
    if (home.snoop_data_flits + home.write_back_flits != others_start) begin
      fail($sformatf("DAT out carries other data in the %s window", name));
    end
    if (dry_cycles > 0) begin
      fail($sformatf("the %s window ran out of messages in %0d cycles", name, dry_cycles));
    end
  endtask

  // Hits on four crowded sets a bank with evictions, stash fills, messages for
  // stashed lines and guests, over 2000 cycles
  task automatic mixed_window(int first_set, ref addr_t stashed [$], output real rate);
    addr_t pool [$];
    addr_t addr;
    int unsigned stashes_start;
    longint window_start;
    guest_kind_t kinds [6] = '{GUEST_CONSUME, GUEST_MOVE, GUEST_SET_SN, GUEST_CLEAR_SN, GUEST_READ, GUEST_CLEAR_ON};

    for (int index = 0; index < 48; index++) begin
      pool.push_back(home.new_line(SET_W'(first_set + (index % 4)), index[2], 1, 0));
    end
    home.snoop_limit = 2;
    ntf_ready_percent = 90;
    stashes_start = home.stash_copy_backs;
    window_start = cycle;
    for (int slot = 0; slot < 2000; slot++) begin
      case ($urandom_range(19))
        0, 1, 2, 3, 4, 5, 6, 7, 8, 9: send(pool[$urandom_range(pool.size() - 1)], any_vector(), slot);
        10, 11, 12: begin
          addr = home.new_line(SET_W'($urandom), 1'($urandom), 0, 0);
          stashed.push_back(addr);
          send(addr, any_vector(), slot);
        end
        13, 14: send(stashed[$urandom_range(stashed.size() - 1)], any_vector(), slot);
        default: ;
      endcase
      if (slot % 40 == 20) begin
        addr = slot % 80 == 20 ? pool[$urandom_range(pool.size() - 1)] : stashed[$urandom_range(stashed.size() - 1)];
        home.guest(addr, kinds[$urandom_range(5)], slot);
      end
    end
    cycles(2000);
    rate = real'(home.stash_copy_backs - stashes_start) * 1000.0 / real'(cycle - window_start);
    ntf_ready_percent = 100;
    settle(24, 8000);
  endtask

  task automatic run_workload();
    addr_t held [6];
    addr_t stashed [$];
    addr_t addr;
    logic [31:0] merges_start;
    logic [31:0] merges_end;
    longint read_start;
    longint read_end;
    int unsigned accepted_start;
    real merges_rate;
    real accepted_rate;
    real stash_rate;
    real mixed_rate;
    real long_trip_rate;
    real mixed_long_trip_rate;

    setup();

    // The home answers ReadUnique with its first CompData beat 4 cycles after
    // the request and WriteBackFull with CompDBIDResp 3 cycles after it, and
    // returns each link credit in the cycle after the flit. These are the
    // round trips of the 1.0 targets.
    home.read_latency = 4;
    home.write_back_latency = 3;

    // HITS AND COALESCING: three held lines a bank, messages alternating over the banks
    for (int index = 0; index < 6; index++) begin
      held[index] = home.new_line(SET_W'(index * 9 + 2), index[0], 1, 0);
      install(held[index]);
    end
    for (int index = 0; index < 1500; index++) begin
      send(held[(index % 2) + 2 * ((index / 2) % 3)], any_vector());
    end
    cycles(100);
    read_register(REG_MERGES, merges_start);
    read_start = axi.ar_at;
    accepted_start = accepted_at_read;
    ready_low_cycles = 0;
    cycles(1000);
    read_register(REG_MERGES, merges_end);
    read_end = axi.ar_at;
    accepted_rate = real'(accepted_at_read - accepted_start) * 1000.0 / real'(read_end - read_start);
    merges_rate = real'(merges_end - merges_start) * 1000.0 / real'(read_end - read_start);
    $display("hit window: %0d accepted and %0d merges in %0d cycles, ing_ready low in %0d cycles",
             accepted_at_read - accepted_start, merges_end - merges_start, read_end - read_start, ready_low_cycles);
    $display("FIGURE accepted_per_kcycle %0.1f", accepted_rate);
    $display("FIGURE merges_per_kcycle %0.1f", merges_rate);
    settle();

    // STASHES ALONE: distinct lines with ON and SN clear, so DAT out carries only stash data
    for (int index = 0; index < 1100; index++) begin
      addr = home.new_line(SET_W'(index), index[0], 0, 0);
      send(addr, any_vector());
      stashed.push_back(addr);
    end
    cycles(150);
    stash_window("stash", stash_rate);
    $display("FIGURE stashes_per_kcycle %0.1f", stash_rate);
    settle(24, 6000);

    // MIXED TRAFFIC
    mixed_window(40, stashed, mixed_rate);
    $display("FIGURE stashes_mixed_per_kcycle %0.1f", mixed_rate);

    // Stash lines now take a way in their bank until their copy-back leaves,
    // so the held lines of the windows above are taken back first. Otherwise
    // a stash line could evict one, and DAT out would carry write-back data.
    flush();

    // STASHES ALONE, LONG ROUND TRIP: the home sends the first CompData beat
    // and CompDBIDResp 60 cycles after the request, as across a large mesh.
    // Link credits still come back in the cycle after the flit. At 500 a
    // kilocycle the warm-up and the window take about 650 lines, and each line
    // spends about 140 cycles from its message to its last stash beat.
    home.read_latency = LONG_TRIP_CYCLES;
    home.write_back_latency = LONG_TRIP_CYCLES;
    for (int index = 0; index < 1400; index++) begin
      addr = home.new_line(SET_W'(index), index[0], 0, 0);
      send(addr, any_vector());
    end
    cycles(300);
    stash_window("long trip", long_trip_rate);
    $display("FIGURE stashes_long_trip_per_kcycle %0.1f", long_trip_rate);

    // The messages that the window did not need are withdrawn, all but the one
    // on ing, which must stay until it is taken
    while (ingress_queue.size() > 1) begin
      void'(ingress_queue.pop_back());
    end
    settle(24, 6000);

    // MIXED TRAFFIC, LONG ROUND TRIP
    mixed_window(44, stashed, mixed_long_trip_rate);
    $display("FIGURE stashes_mixed_long_trip_per_kcycle %0.1f", mixed_long_trip_rate);

    if (long_trip_rate < LONG_TRIP_TARGET) begin
      fail($sformatf("%0.1f stashes a kilocycle with %0d-cycle round trips, against at least %0.0f", long_trip_rate,
                     LONG_TRIP_CYCLES, LONG_TRIP_TARGET));
    end
    finish_run();
  endtask

  // SNOOPS
  task automatic run_snoop();
    addr_t addr;
    addr_t held [6];
    addr_t crowded [6];
    int unsigned answered;
    guest_kind_t kinds [6] = '{GUEST_READ, GUEST_CONSUME, GUEST_MOVE, GUEST_SET_SN, GUEST_CLEAR_ON, GUEST_CLEAR_SN};

    setup();
    home.upper_first_percent = 50;

    // UNCONTENDED: held lines in both banks
    for (int index = 0; index < 8; index++) begin
      addr = home.new_line(SET_W'(index * 5 + 1), index[0], index % 3 != 0, index % 3 == 0);
      install(addr);
      uncontended_snoop(addr, kinds[index % 6]);
    end

    // UNCONTENDED: lines never fetched, and lines given up already
    for (int index = 0; index < 4; index++) begin
      addr = home.new_line(SET_W'(index * 3), index[0], 1, 0);
      uncontended_snoop(addr, GUEST_READ);
      uncontended_snoop(addr, GUEST_READ);
    end

    // UNCONTENDED: a merge pending for a held line when the snoop arrives
    board.strict_margin = 3;
    for (int offset = 0; offset < 9; offset++) begin
      addr = home.new_line(SET_W'(offset * 7 + 3), offset[0], 1, 0);
      install(addr);
      wait_link();
      answered = home.snoops_answered;
      send(addr, any_vector());
      send(addr, any_vector(), 1);
      home.guest(addr, offset % 2 ? GUEST_CONSUME : GUEST_READ, offset, 1);
      wait_snoops(answered + 1);
      settle();
    end
    board.strict_margin = 0;
    $display("%0d uncontended snoops, the largest latency %0d cycles", home.uncontended_snoops, home.max_uncontended_latency);

    // CONTENDED, AT FULL MERGE RATE: held lines in both banks and a crowded set
    // whose evictions write back, while the home snoops stashes just issued,
    // victims, and lines right after their fill
    for (int index = 0; index < 6; index++) begin
      held[index] = home.new_line(SET_W'(index * 11 + 4), index[0], 1, 0);
      crowded[index] = home.new_line(6'd50, 1'b0, 1, 0);
      install(held[index]);
    end
    home.snoop_limit = 2;
    ntf_ready_percent = 85;
    home.hook(AFTER_STASH_REQUEST, GUEST_MOVE, 0, 2);
    home.hook(AFTER_WRITE_BACK_REQUEST, GUEST_READ, 1, 2);
    home.hook(AFTER_COMP_ACK, GUEST_READ, 0, 5);
    for (int slot = 0; slot < 1500; slot++) begin
      if (slot % 4 == 3) begin
        send(crowded[$urandom_range(5)], any_vector(), slot);
      end else begin
        send(held[(slot % 2) + 2 * ((slot / 2) % 3)], any_vector(), slot);
      end
      if (slot % 16 == 8) begin
        home.guest(held[$urandom_range(5)], kinds[$urandom_range(5)], slot);
      end
    end
    cycles(1500);
    home.unhook(AFTER_STASH_REQUEST);
    home.unhook(AFTER_WRITE_BACK_REQUEST);
    home.unhook(AFTER_COMP_ACK);
    settle(24, 6000);

    if (home.uncontended_snoops == 0) begin
      fail("no uncontended snoop was measured");
    end
    $display("FIGURE snoop_latency_cycles %0d", home.max_uncontended_latency);
    finish_run();
  endtask

  // ORDERING CASES
  task automatic run_ordering();
    addr_t addr;
    int unsigned answered;
    int unsigned notified;

    setup();
    home.upper_first_percent = 50;
    board.strict_margin = 3;

    // A destination change by snoop: nothing further goes to the old core
    for (int index = 0; index < 4; index++) begin
      addr = home.new_line(SET_W'(index + 1), index[0], 0, 0);
      send(addr, any_vector());
      settle();
      home.guest(addr, GUEST_MOVE);
      send(addr, any_vector(), 2 + index);
      settle();
      home.guest(addr, GUEST_MOVE, index);
      settle();
      send(addr, any_vector());
      settle();
    end
    for (int index = 0; index < 4; index++) begin
      addr = home.new_line(SET_W'(index + 8), index[0], 1, 0);
      install(addr);
      home.guest(addr, GUEST_MOVE);
      send(addr, any_vector(), index);
      send(addr, any_vector(), index + 3);
      settle();
    end

    // A guest's clear returns the line with the pending merge applied
    for (int offset = 0; offset < 6; offset++) begin
      addr = home.new_line(SET_W'(offset + 12), offset[0], 1, 0);
      install(addr);
      send(addr, any_vector());
      home.guest(addr, GUEST_CONSUME, offset);
      settle();
    end

    // Two messages to one line around its stash, then the guest clears ON (O1)
    home.hook(AFTER_STASH_DATA, GUEST_CONSUME, 2);
    for (int offset = 0; offset < 14; offset++) begin
      addr = home.new_line(SET_W'(offset + 20), offset[0], 0, 0);
      send(addr, 8'd7);
      send(addr, 8'd40, offset);
      settle();
    end
    home.unhook(AFTER_STASH_DATA);

    // A snoop between a stash's REQ and its data (O3): the notification to the old
    // core leaves first, and the copy-back data then carries resp I
    for (int variant = 0; variant < 8; variant++) begin
      addr = home.new_line(SET_W'(variant + 36), variant[0], 0, 0);
      notified = notifications;
      answered = home.snoops_answered;
      ntf_hold = variant < 4;
      if (variant % 2 == 1) begin
        home.write_back_held[addr] = 1;
      end
      home.hook(AFTER_STASH_REQUEST, GUEST_MOVE, variant % 4);
      send(addr, any_vector());
      cycles(40);
      home.unhook(AFTER_STASH_REQUEST);
      if (variant >= 4 && notifications == notified) begin
        fail("a notification waits for its stash's completion");
      end
      ntf_hold = 0;
      wait_snoops(answered + 1);
      home.write_back_held.delete(addr);
      settle();
      send(addr, any_vector());
      settle();
    end

    // A queued notification while its line's stash is in progress, and a destination change
    ntf_hold = 1;
    for (int index = 0; index < 5; index++) begin
      addr = home.new_line(SET_W'(index + 44), index[0], 0, 0);
      send(addr, any_vector(), index);
    end
    cycles(40);
    answered = home.snoops_answered;
    home.guest(addr, GUEST_MOVE);
    cycles(30);
    if (home.snoops_answered != answered) begin
      fail("a snoop is answered before the notification that its line owes");
    end
    ntf_hold = 0;
    wait_snoops(answered + 1);
    settle();

    // Merges, then eviction; merges, then a snoop; memory image checked at the end (O2)
    begin
      addr_t crowded [6];
      for (int index = 0; index < 6; index++) begin
        crowded[index] = home.new_line(6'd60, 1'b1, 1, 0);
      end
      for (int index = 0; index < 4; index++) begin
        install(crowded[index]);
      end
      for (int index = 0; index < 40; index++) begin
        send(crowded[index % 4], any_vector());
      end
      settle();
      install(crowded[4]);
      install(crowded[5]);
      for (int index = 0; index < 20; index++) begin
        send(crowded[index % 6], any_vector());
      end
      settle();
      home.guest(crowded[2], GUEST_READ);
      home.guest(crowded[3], GUEST_CONSUME);
      settle();
    end

    // A snoop racing a write-back (L4): the victim is snooped at each point of its copy-back
    for (int delay = 0; delay < 8; delay++) begin
      addr_t crowded [5];
      for (int index = 0; index < 5; index++) begin
        crowded[index] = home.new_line(SET_W'(delay + 2), 1'b0, 1, 0);
      end
      for (int index = 0; index < 4; index++) begin
        install(crowded[index]);
      end
      if (delay >= 6) begin
        home.write_back_held[crowded[0]] = 1;
        home.write_back_held[crowded[1]] = 1;
        home.write_back_held[crowded[2]] = 1;
        home.write_back_held[crowded[3]] = 1;
      end
      home.hook(AFTER_WRITE_BACK_REQUEST, delay % 2 ? GUEST_MOVE : GUEST_CONSUME, delay % 6);
      send(crowded[4], any_vector());
      cycles(30);
      home.unhook(AFTER_WRITE_BACK_REQUEST);
      home.write_back_held.delete();
      settle();
    end

    // A snoop racing a fill (L4, L2): right after CompAck, with a merge pending
    for (int delay = 0; delay < 4; delay++) begin
      addr = home.new_line(SET_W'(delay + 24), delay[0], 1, 0);
      home.hook(AFTER_COMP_ACK, GUEST_CONSUME, delay);
      send(addr, any_vector());
      send(addr, any_vector(), 5);
      send(addr, any_vector(), 6);
      send(addr, any_vector(), 7);
      cycles(20);
      home.unhook(AFTER_COMP_ACK);
      settle();
    end

    // A snoop during a fetch (L2): the waiting merge stays and is applied to the
    // new data. The home breaks its rule to snoop only after CompAck, and the
    // unit must still answer and keep the merge.
    home.snoop_in_fetch = 1;
    for (int variant = 0; variant < 4; variant++) begin
      addr = home.new_line(SET_W'(variant + 28), variant[0], variant < 2, 0);
      home.read_held[addr] = 1;
      answered = home.snoops_answered;
      send(addr, any_vector());
      cycles(10);
      home.guest(addr, variant % 2 ? GUEST_MOVE : GUEST_CONSUME);
      wait_snoops(answered + 1);
      send(addr, any_vector());
      cycles(5);
      home.read_held.delete(addr);
      settle();
    end
    home.snoop_in_fetch = 0;

    // A message to the snooped line in each cycle around the snoop (L3)
    for (int offset = -4; offset <= 6; offset++) begin
      addr = home.new_line(SET_W'(offset + 40), offset[0], 1, 0);
      install(addr);
      wait_link();
      home.guest(addr, GUEST_MOVE, 4);
      send(addr, any_vector(), 4 + offset);
      settle();
    end
    addr = home.new_line(6'd52, 1'b1, 1, 0);
    install(addr);
    wait_link();
    home.guest(addr, GUEST_MOVE, 5);
    for (int offset = 0; offset < 12; offset++) begin
      send(addr, VECTOR_W'(offset * 3 + 1), offset);
    end
    settle();

    // ntf_ready held low during snoops (L1): snoops that owe nothing are still answered
    begin
      addr_t installed [4];
      for (int index = 0; index < 4; index++) begin
        installed[index] = home.new_line(SET_W'(index + 54), index[0], 1, 0);
        install(installed[index]);
      end
      ntf_hold = 1;
      for (int index = 0; index < 3; index++) begin
        addr = home.new_line(SET_W'(index + 58), index[0], 0, 0);
        send(addr, any_vector());
      end
      cycles(30);
      answered = home.snoops_answered;
      for (int index = 0; index < 4; index++) begin
        home.guest(installed[index], GUEST_CONSUME, index);
      end
      wait_snoops(answered + 4, 60);
      answered = home.snoops_answered;
      home.guest(addr, GUEST_MOVE);
      cycles(40);
      if (home.snoops_answered != answered) begin
        fail("a snoop is answered before the notification that its line owes");
      end
      ntf_hold = 0;
      wait_snoops(answered + 1);
      settle();
    end

    board.strict_margin = 0;
    finish_run();
  endtask

  // TRAFFIC FOR RESET AND LIMITS
  task automatic start_mixed_traffic(int length, int first_set);
    addr_t pool [$];
    addr_t addr;
    for (int index = 0; index < 16; index++) begin
      pool.push_back(home.new_line(SET_W'(first_set + (index % 2)), index[1], 1, 0));
    end
    for (int slot = 0; slot < length; slot++) begin
      if (slot % 3 == 0) begin
        addr = home.new_line(SET_W'($urandom), 1'($urandom), 0, 0);
        send(addr, any_vector(), slot);
      end else begin
        send(pool[$urandom_range(15)], any_vector(), slot);
      end
      if (slot % 25 == 10) begin
        home.guest(pool[$urandom_range(15)], GUEST_CONSUME, slot);
      end
    end
  endtask

  // RESET IN MID-TRAFFIC
  task automatic run_reset();
    setup();
    home.snoop_limit = 2;
    home.upper_first_percent = 50;

    for (int round = 0; round < 3; round++) begin
      start_mixed_traffic(400, 8 * round);
      if (round == 2) begin
        ntf_hold = 1;
      end
      cycles(120 + 37 * round);
      if (round == 1) begin
        axi.start_read(REG_ACCEPTED);
        cycles(1);
      end

      // every port is offered a transfer in the first cycle after reset
      apply_reset_with_accesses(round);

      // the accesses made at once complete correctly
      while (axi.read_busy || axi.write_busy) begin
        @(posedge clk);
      end
      if (axi.read_data !== ID_VALUE || axi.read_resp !== OKAY || axi.write_resp !== OKAY) begin
        fail($sformatf("AXI accesses after reset give %08h with resp %02b, write resp %02b", axi.read_data, axi.read_resp,
                       axi.write_resp));
      end
      ntf_hold = 0;
      wait_link();
      settle();
      expect_register(REG_STATUS, STATUS_LINKED_IDLE);
      expect_register(REG_ACCEPTED, accepted);
      expect_register(REG_FETCHES, home.fetches - fetches_at_reset);
      expect_register(REG_CTRL, 32'h0);
      set_node_ids();
    end

    // normal operation after the last reset
    start_mixed_traffic(300, 40);
    cycles(300);
    finish_run();
  endtask

  task automatic apply_reset_with_accesses(int round);
    start_reset();
    cycles(5 + round);
    send(home.new_line(SET_W'(round + 1), 1'(round), 0, 0), any_vector());
    axi.start_read(REG_ID);
    axi.start_write(REG_ALARM_STICKY, 32'h1, 4'hF, AW_WITH_W);
    end_reset();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] first_log;
    logic [31:0] errors;
    logic [1:0] resp;
    addr_t addr;
    addr_t installed;
    addr_t lines [$];
    logic [15:0] unmapped [8] = '{16'h000C, 16'h002C, 16'h0038, 16'h003C, 16'h0048, 16'h0100, 16'hFFFC, 16'h8010};
    logic [15:0] unaligned [3] = '{16'h0001, 16'h0006, 16'h0013};
    logic [15:0] counters [7] = '{REG_ACCEPTED, REG_MERGES, REG_STASHES, REG_NOTIFICATIONS, REG_SNOOPS, REG_FETCHES, REG_WRITE_BACKS};

    setup();
    home.upper_first_percent = 50;
    axi.ready_percent = 60;

    // identity and control
    expect_register(REG_ID, ID_VALUE);
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE);
    write_register_raw(REG_CTRL, 32'hFFFF_FFFF, 4'hF, AW_FIRST, resp);
    expect_register(REG_CTRL, 32'h0000_7F7F);
    write_register_raw(REG_CTRL, 32'h0000_1200, 4'h2, W_FIRST, resp);
    expect_register(REG_CTRL, 32'h0000_127F);
    write_register_raw(REG_CTRL, 32'h0000_0033, 4'h1, AW_WITH_W, resp);
    expect_register(REG_CTRL, 32'h0000_1233);
    set_node_ids();
    expect_register(REG_CTRL, {17'd0, HOME_NID, 1'b0, NODE_ID});

    // status of an idle unit with both links up
    expect_register(REG_STATUS, STATUS_LINKED_IDLE);
    write_register(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, STATUS_LINKED_IDLE);

    // counters start at zero
    foreach (counters[index]) begin
      expect_register(counters[index], 32'h0);
    end
    expect_register(REG_ERROR_COUNT, 32'h0);
    expect_register(REG_ERROR_LOG, 32'h0);

    // one merge to a held line counts once
    installed = home.new_line(6'd3, 1'b1, 1, 0);
    install(installed);
    expect_register(REG_STATUS, STATUS_LINKED_IDLE);
    read_register(REG_MERGES, data);
    send(installed, any_vector());
    settle();
    expect_register(REG_MERGES, data + 1);

    // A repeated vector takes no parking slot, so the third message parks too
    // and the fill counts as the only merge.
    read_register(REG_MERGES, data);
    addr = home.new_line(6'd5, 1'b0, 1, 0);
    home.hold_reads = 1;
    send(addr, 8'd40);
    cycles(20);
    send(addr, 8'd40);
    send(addr, 8'd41, 4);
    cycles(20);
    home.hold_reads = 0;
    settle();
    expect_register(REG_MERGES, data + 1);

    // Each fetch entry is left open alone in turn: the lines fetched into the
    // entries below it are held until its ReadUnique is out, then released.
    // STATUS must not read idle, and a lower beat repeated right behind the
    // entry's second CompData beat is dropped and logged without changing the
    // DBID that its CompAck carries.
    read_register(REG_ERROR_COUNT, errors);
    for (int entry = 0; entry < FETCH_TABLE_ENTRIES; entry++) begin
      addr_t target;
      logic [7:0] target_txn;
      dat_t beat = '{default: '0};
      longint start = cycle;
      lines.delete();
      for (int index = 0; index <= entry; index++) begin
        lines.push_back(home.new_line(SET_W'(index + entry), 1'(index), 1, 0));
        home.read_held[lines[index]] = 1;
        send(lines[index], any_vector());
      end
      target = lines[entry];
      while (home.fetches_open() != entry + 1 || !home.fetch_waiting(target)) begin
        @(posedge clk);
        if (cycle - start > 400) begin
          fail($sformatf("%0d ReadUnique out of %0d within 400 cycles", home.fetches_open(), entry + 1));
        end
      end
      foreach (home.fetch_queue[index]) begin
        if (home.fetch_queue[index].addr == target) begin
          target_txn = home.fetch_queue[index].txn;
        end
      end
      if (txn_entry(target_txn) != entry) begin
        fail($sformatf("ReadUnique with TxnID %02h, expected fetch entry %0d", target_txn, entry));
      end
      for (int index = 0; index < entry; index++) begin
        home.read_held.delete(lines[index]);
      end
      while (home.fetches_open() != 1 || home.write_back_by_txn.size() != 0 || ntf_valid ||
             cycle - home.last_unit_flit_at < 24) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("the fetches below entry %0d do not complete within 2000 cycles", entry));
        end
      end
      expect_register(REG_STATUS, STATUS_TX_ACTIVE | STATUS_RX_ACTIVE);

      home.read_held.delete(target);
      while (!(home.filling_active && home.filling.addr == target)) begin
        @(posedge clk);
        if (cycle - start > 3000) begin
          fail($sformatf("no CompData for fetch entry %0d", entry));
        end
      end
      beat.opcode = DAT_COMP_DATA;
      beat.txn = target_txn;
      beat.tgt = NODE_ID;
      beat.src = HOME_NID;
      beat.resp = RESP_UC;
      beat.dbid = 8'hFF;
      beat.byte_enables = FULL_BYTE_ENABLES;
      home.raw_dat.push_back(dat_flit(beat));
      settle();
    end
    expect_register(REG_ERROR_COUNT, errors + FETCH_TABLE_ENTRIES);
    write_register(REG_ERROR_COUNT, 32'h0);
    write_register(REG_ERROR_LOG, 32'h8000_0000);

    // counted traffic: stashes, installs with victims, hits and snoops
    for (int index = 0; index < 6; index++) begin
      lines.push_back(home.new_line(6'd9, 1'b0, 1, 0));
      lines.push_back(home.new_line(SET_W'(index + 20), index[0], 0, 0));
    end
    foreach (lines[index]) begin
      send(lines[index], any_vector(), index);
      send(lines[index], any_vector(), index + 20);
    end
    settle();
    home.guest(lines[0], GUEST_CONSUME);
    home.guest(lines[1], GUEST_READ);
    home.guest(installed, GUEST_READ);
    settle();
    expect_register(REG_ACCEPTED, accepted);
    expect_register(REG_FETCHES, home.fetches);
    expect_register(REG_STASHES, home.stash_requests);
    expect_register(REG_NOTIFICATIONS, notifications);
    expect_register(REG_SNOOPS, home.snoops_answered);
    expect_register(REG_WRITE_BACKS, home.write_back_requests);
    read_register(REG_MERGES, data);
    if (data == 0 || data > accepted) begin
      fail($sformatf("MERGES reads %0d after %0d messages", data, accepted));
    end

    // ACCEPTED counts the ing handshake. With 40 ReadUnique held at the home,
    // six misses in the coalescing buffer and four messages in the ingress
    // queue, 50 messages have been taken and ing_ready is low. After a
    // clearing write only messages taken since then count, not the four that
    // leave the queue.
    write_register(REG_ACCEPTED, 32'h0);
    accepted = 0;
    home.hold_reads = 1;
    for (int index = 0; index < FETCH_TABLE_ENTRIES + 10; index++) begin
      send(home.new_line(SET_W'(index >> 1), 1'(index), 1, 0), any_vector());
    end
    while (accepted < FETCH_TABLE_ENTRIES + 10 || cycle - last_accept_at < 24) begin
      @(posedge clk);
    end
    if (ing_ready) begin
      fail("bench setup: ing_ready is high with the fetch table, coalescing buffer and ingress queue full");
    end
    read_register(REG_ACCEPTED, data);
    if (data != FETCH_TABLE_ENTRIES + 10) begin
      fail($sformatf("ACCEPTED reads %0d after %0d messages taken on ing, four of them still in the ingress queue", data,
                     FETCH_TABLE_ENTRIES + 10));
    end
    write_register(REG_ACCEPTED, 32'h0);
    home.hold_reads = 0;
    for (int index = 0; index < 4; index++) begin
      send(home.new_line(SET_W'(index + 50), 1'(index), 1, 0), any_vector());
    end
    settle();
    read_register(REG_ACCEPTED, data);
    if (data != 4) begin
      fail($sformatf("ACCEPTED reads %0d with 4 messages taken on ing since it was cleared", data));
    end

    // any write clears a counter
    foreach (counters[index]) begin
      write_register(counters[index], 32'h1234_5678);
      expect_register(counters[index], 32'h0);
    end

    // a response whose TxnID is not outstanding is dropped and logged
    expect_register(REG_ERROR_COUNT, 32'h0);
    home.raw_rsp.push_back(rsp_flit('{opcode: RSP_COMP_DBID_RESP, txn: 8'h1F, tgt: NODE_ID, src: HOME_NID, resp: RESP_I,
                                       dbid: 8'h44}));
    settle();
    expect_register(REG_ERROR_COUNT, 32'h1);
    first_log = error_entry(4'd1, 8'h1F);
    expect_register(REG_ERROR_LOG, first_log);

    // a message with reserved bits is dropped and logged; the log keeps the first error
    addr = home.new_line(6'd30, 1'b0, 0, 0);
    send_reserved(addr, 8'd9, 10'h200);
    settle();
    expect_register(REG_ERROR_COUNT, 32'h2);
    expect_register(REG_ERROR_LOG, first_log);
    expect_register(REG_FETCHES, 32'h0);
    write_register(REG_ERROR_LOG, 32'h0);
    expect_register(REG_ERROR_LOG, first_log);
    write_register(REG_ERROR_LOG, 32'h8000_0000);
    expect_register(REG_ERROR_LOG, 32'h0);
    send_reserved(addr, 8'd9, 10'h001);
    settle();
    expect_register(REG_ERROR_LOG, error_entry(4'd3, 8'h00));
    expect_register(REG_ERROR_COUNT, 32'h3);

    // CompData with a TxnID not outstanding is dropped and logged
    begin
      dat_t beat = '{default: '0};
      beat.opcode = DAT_COMP_DATA;
      beat.txn = 8'h07;
      beat.tgt = NODE_ID;
      beat.src = HOME_NID;
      beat.resp = RESP_UC;
      beat.dbid = 8'h45;
      beat.byte_enables = FULL_BYTE_ENABLES;
      home.raw_dat.push_back(dat_flit(beat));
      beat.data_id = 2'd2;
      home.raw_dat.push_back(dat_flit(beat));
    end
    settle();
    read_register(REG_ERROR_COUNT, data);
    if (data < 4) begin
      fail("CompData with a TxnID not outstanding is not logged");
    end

    // a CompData beat for each fetch entry, with no fetch open, is dropped and logged
    for (int entry = 0; entry < FETCH_TABLE_ENTRIES; entry++) begin
      dat_t beat = '{default: '0};
      beat.opcode = DAT_COMP_DATA;
      beat.txn = txn_id(TXN_FETCH, entry);
      beat.tgt = NODE_ID;
      beat.src = HOME_NID;
      beat.resp = RESP_UC;
      beat.dbid = 8'h46;
      beat.data_id = entry % 2 ? 2'd2 : 2'd0;
      beat.byte_enables = FULL_BYTE_ENABLES;
      clear_error_log(errors);
      home.raw_dat.push_back(dat_flit(beat));
      expect_logged(errors, 4'd2, beat.txn);
    end

    // opcodes that RSP in and DAT in do not carry
    clear_error_log(errors);
    home.raw_rsp.push_back(rsp_flit('{opcode: 5'h03, txn: 8'h10, tgt: NODE_ID, src: HOME_NID, resp: RESP_I, dbid: 8'h47}));
    expect_logged(errors, 4'd5, 8'h43);
    clear_error_log(errors);
    begin
      dat_t beat = '{default: '0};
      beat.opcode = 4'h7;
      beat.txn = 8'h02;
      beat.tgt = NODE_ID;
      beat.src = HOME_NID;
      beat.byte_enables = FULL_BYTE_ENABLES;
      home.raw_dat.push_back(dat_flit(beat));
    end
    expect_logged(errors, 4'd5, 8'h87);

    // a notification held at ntf shows in STATUS
    ntf_hold = 1;
    send(home.new_line(6'd33, 1'b0, 0, 0), any_vector());
    cycles(40);
    expect_register(REG_STATUS, STATUS_TX_ACTIVE | STATUS_RX_ACTIVE | STATUS_NTF_WAITING);
    ntf_hold = 0;
    settle();

    // a snoop while the line's CompData sits in the fill buffer breaks the CHI rule:
    // answered SnpResp_I and logged. The fill waits there for its victim's
    // copy-back, whose CompDBIDResp the home holds.
    for (int way = 0; way < WAYS; way++) begin
      install(home.new_line(6'd45, 1'b1, 1, 0));
    end
    home.hold_write_backs = 1;
    send(home.new_line(6'd45, 1'b1, 1, 0), any_vector());
    send(home.new_line(6'd45, 1'b1, 1, 0), any_vector());
    addr = home.new_line(6'd45, 1'b1, 1, 0);
    home.rude_snoop[addr] = 1;
    clear_error_log(errors);
    send(addr, any_vector());
    cycles(30);
    expect_register(REG_STATUS, STATUS_TX_ACTIVE | STATUS_RX_ACTIVE);
    home.guest(addr, GUEST_READ);
    cycles(20);
    home.hold_write_backs = 0;
    expect_logged(errors, 4'd4, home.last_snoop_txn);
    expect_register(REG_STATUS, STATUS_LINKED_IDLE);

    // saturation of ERROR_COUNT at 255
    write_register(REG_ERROR_COUNT, 32'h0);
    for (int index = 0; index < 260; index++) begin
      send_reserved(addr, 8'd1, 10'h3FF);
    end
    settle();
    expect_register(REG_ERROR_COUNT, 32'd255, 32'h0000_00FF);

    // unmapped and unaligned addresses
    foreach (unmapped[index]) begin
      read_register_raw(unmapped[index], data, resp);
      if (resp !== SLVERR) begin
        fail($sformatf("read of unmapped address %04h gives resp %02b", unmapped[index], resp));
      end
      write_register_raw(unmapped[index], 32'hFFFF_FFFF, 4'hF, write_order_t'(index % 3), resp);
      if (resp !== SLVERR) begin
        fail($sformatf("write to unmapped address %04h gives resp %02b", unmapped[index], resp));
      end
    end
    foreach (unaligned[index]) begin
      read_register_raw(unaligned[index], data, resp);
      if (resp !== SLVERR) begin
        fail($sformatf("read of unaligned address %04h gives resp %02b", unaligned[index], resp));
      end
      write_register_raw(unaligned[index], 32'h0, 4'hF, AW_WITH_W, resp);
      if (resp !== SLVERR) begin
        fail($sformatf("write to unaligned address %04h gives resp %02b", unaligned[index], resp));
      end
    end
    expect_register(REG_CTRL, {17'd0, HOME_NID, 1'b0, NODE_ID});
    expect_register(REG_ID, ID_VALUE);

    axi.ready_percent = 100;
    finish_run();
  endtask

  // SENSOR
  task automatic wait_temperature(logic [9:0] code);
    int unsigned pulses = temp_pulses;
    longint start = cycle;
    while (temp_pulses == pulses) begin
      @(posedge clk);
      if (cycle - start > 800) begin
        fail("no pmc_temp_valid within a conversion period");
      end
    end
    if (temp_code_seen !== code || pmc_temp_code !== code) begin
      fail($sformatf("pmc_temp_code is %03h with pmc_temp_valid, expected %03h", temp_code_seen, code));
    end
  endtask

  task automatic wait_alarm(logic level);
    longint start = cycle;
    while (pmc_alarm !== level) begin
      @(posedge clk);
      if (cycle - start > 6) begin
        fail($sformatf("pmc_alarm does not follow the sensor's alarm to %b within 6 cycles", level));
      end
    end
  endtask

  task automatic run_sensor();
    int unsigned edges_start;
    int unsigned pulses_start;
    int conversions;

    isu_sensor_pkg::temperature_code = 10'h155;
    isu_sensor_pkg::alarm_level = 1'b0;
    setup();
    expect_register(REG_SENSOR, 32'h0, 32'h0101_0000);
    expect_register(REG_ALARM_STICKY, 32'h0);
    if (pmc_alarm !== 1'b0) begin
      fail("pmc_alarm is high with no alarm");
    end

    // codes
    edges_start = sensor_edges;
    pulses_start = temp_pulses;
    wait_temperature(10'h155);
    expect_register(REG_SENSOR, 32'h0100_0155, 32'h0101_03FF);
    isu_sensor_pkg::temperature_code = 10'h2AA;
    wait_temperature(10'h2AA);
    expect_register(REG_SENSOR, 32'h0100_02AA, 32'h0101_03FF);
    isu_sensor_pkg::temperature_code = 10'h3FF;
    wait_temperature(10'h3FF);
    expect_register(REG_SENSOR, 32'h0100_03FF, 32'h0101_03FF);
    conversions = (sensor_edges - edges_start) / isu_sensor_pkg::conversion_cycles;
    if (temp_pulses - pulses_start < conversions || temp_pulses - pulses_start > conversions + 1) begin
      fail($sformatf("%0d pmc_temp_valid pulses for %0d conversions", temp_pulses - pulses_start, conversions));
    end

    // alarm level, at a time unrelated to either clock
    #7.1;
    isu_sensor_pkg::alarm_level = 1'b1;
    wait_alarm(1'b1);
    expect_register(REG_SENSOR, 32'h0001_0000, 32'h0001_0000);
    expect_register(REG_ALARM_STICKY, 32'h1);
    #3.7;
    isu_sensor_pkg::alarm_level = 1'b0;
    wait_alarm(1'b0);
    expect_register(REG_SENSOR, 32'h0, 32'h0001_0000);
    expect_register(REG_ALARM_STICKY, 32'h1);
    write_register(REG_ALARM_STICKY, 32'h0);
    expect_register(REG_ALARM_STICKY, 32'h1);
    write_register(REG_ALARM_STICKY, 32'h1);
    expect_register(REG_ALARM_STICKY, 32'h0);

    // a short alarm still sets the sticky bit
    #2.9;
    isu_sensor_pkg::alarm_level = 1'b1;
    #(4.0 * period_ns);
    isu_sensor_pkg::alarm_level = 1'b0;
    cycles(8);
    expect_register(REG_ALARM_STICKY, 32'h1);
    if (pmc_alarm !== 1'b0) begin
      fail("pmc_alarm stays high after the alarm ends");
    end

    // the code register keeps the last code after a conversion with the same value
    wait_temperature(10'h3FF);
    finish_run();
  endtask

  // PARKING IN EVERY FETCH ENTRY
  // Forty missing lines take every fetch entry, and a second vector for each
  // line parks while all forty fetches are open. With sent clear the unit has
  // spent its REQ credits first, so no ReadUnique leaves until the second
  // vectors are in. With it set every ReadUnique is out and held at the home.
  task automatic park_in_every_entry(bit sent);
    string name = sent ? "parking after ReadUnique" : "parking before ReadUnique";
    addr_t lines [$];
    logic [VECTOR_W-1:0] first [FETCH_TABLE_ENTRIES];
    logic [VECTOR_W-1:0] second [FETCH_TABLE_ENTRIES];
    logic [VECTOR_W-1:0] third [FETCH_TABLE_ENTRIES];
    int unsigned thirds = 0;
    int unsigned fetches_before;
    logic [31:0] merges;
    longint start;

    flush();
    home.line_log.delete();
    home.keep_log = 1;

    // REQ credits spent on installs
    if (!sent) begin
      home.withhold[CH_REQ] = 1;
      for (int index = 0; home.tx_unit[CH_REQ] > 0; index++) begin
        install(home.new_line(SET_W'(48 + index), index[0], 1, 0));
      end
    end

    // one fetch entry a line
    fetches_before = home.fetches;
    read_register(REG_MERGES, merges);
    home.hold_reads = 1;
    for (int index = 0; index < FETCH_TABLE_ENTRIES; index++) begin
      lines.push_back(home.new_line(SET_W'(index), index[0], index[1] == 1'b0, 0));
      first[index] = VECTOR_W'(32 + index);
      second[index] = VECTOR_W'(96 + index);
      third[index] = VECTOR_W'(160 + index);
      send(lines[index], first[index]);
    end
    start = cycle;
    if (sent) begin
      while (home.fetches_open() != FETCH_TABLE_ENTRIES) begin
        @(posedge clk);
        if (cycle - start > 400) begin
          fail($sformatf("%s: %0d ReadUnique out of %0d within 400 cycles", name, home.fetches_open(), FETCH_TABLE_ENTRIES));
        end
      end
    end else begin
      cycles(200);
    end

    // second vectors, then a repeat or a third vector on some lines
    for (int index = 0; index < FETCH_TABLE_ENTRIES; index++) begin
      send(lines[index], second[index]);
    end
    for (int index = 6; index < FETCH_TABLE_ENTRIES; index += 8) begin
      send(lines[index], second[index]);
    end
    // A third vector finds no room and waits in a FETCHING coalescing entry.
    // Only held lines take one, so that its merge cannot meet a stash copy-back.
    for (int index = 4; index < FETCH_TABLE_ENTRIES; index += 8) begin
      send(lines[index], third[index]);
      thirds++;
    end
    cycles(100);
    if (!sent && home.fetches != fetches_before) begin
      fail($sformatf("%s: ReadUnique sent with REQ credits withheld", name));
    end
    if (home.fetches_open() != (sent ? FETCH_TABLE_ENTRIES : 0)) begin
      fail($sformatf("%s: %0d fetches open at the home before the fills", name, home.fetches_open()));
    end

    // fills released
    home.withhold[CH_REQ] = 0;
    home.hold_reads = 0;
    start = cycle;
    while (home.fetches - fetches_before < FETCH_TABLE_ENTRIES) begin
      @(posedge clk);
      if (cycle - start > 1000) begin
        fail($sformatf("%s: %0d ReadUnique within 1000 cycles of the release", name, home.fetches - fetches_before));
      end
    end
    settle(24, 6000);
    if (home.fetches - fetches_before != FETCH_TABLE_ENTRIES) begin
      fail($sformatf("%s: %0d ReadUnique for %0d lines", name, home.fetches - fetches_before, FETCH_TABLE_ENTRIES));
    end
    foreach (lines[index]) begin
      if (home.count_events(lines[index], LOG_READ_UNIQUE) != 1) begin
        fail($sformatf("%s: line %0d (%012h) is fetched %0d times", name, index, lines[index],
                       home.count_events(lines[index], LOG_READ_UNIQUE)));
      end
    end

    // Each fill counts one merge for its parked vectors, and each third vector one more
    expect_register(REG_MERGES, merges + FETCH_TABLE_ENTRIES + thirds);

    flush();
    foreach (lines[index]) begin
      expect_vectors(lines[index], first[index], second[index], name);
      if (index % 8 == 4 && !home.memory[lines[index]][third[index]]) begin
        fail($sformatf("%s: line %012h at the home lacks its third vector %0d", name, lines[index], third[index]));
      end
    end
    home.keep_log = 0;
    home.line_log.delete();
    $display("limits: %s, every fetch entry took a parked vector", name);
  endtask

  // TABLES FULL, CREDITS EXHAUSTED, LINK DEACTIVATION
  task automatic run_limits();
    addr_t addr;
    addr_t crowded [10];
    int unsigned accepted_before;
    int unsigned answered;
    int unsigned fetches_before;
    int unsigned acks_before;
    int unsigned write_backs_before;
    int unsigned late_before;
    int unsigned stashes_open;
    longint start;
    logic [31:0] errors;

    setup();
    home.upper_first_percent = 50;

    // Credits granted on DAT in: two a fill buffer line
    if (home.rx_held[CH_DAT_IN] != DAT_IN_CREDITS) begin
      fail($sformatf("the unit grants %0d DAT-in credits, expected %0d", home.rx_held[CH_DAT_IN], DAT_IN_CREDITS));
    end

    // FETCH TABLE FULL: the home holds every ReadUnique. Misses beyond the
    // table wait in the coalescing buffer, and ing_ready falls once it and the
    // ingress queue are full too.
    home.hold_reads = 1;
    accepted_before = accepted;
    for (int index = 0; index < FETCH_TABLE_ENTRIES + 20; index++) begin
      send(home.new_line(SET_W'(index), index[0], index % 2, 0), any_vector());
    end
    cycles(200);
    if (ing_ready) begin
      fail("ing_ready stays high with every fetch held at the home");
    end
    if (accepted - accepted_before >= FETCH_TABLE_ENTRIES + 20) begin
      fail("the unit took every message with no fetch answered");
    end
    if (home.fetches_open() != FETCH_TABLE_ENTRIES) begin
      fail($sformatf("%0d ReadUnique outstanding with the fetch table full, expected %0d", home.fetches_open(),
                     FETCH_TABLE_ENTRIES));
    end
    expect_register(REG_STATUS, STATUS_TX_ACTIVE | STATUS_RX_ACTIVE);

    // a snoop of a line still being fetched is no protocol error, though the home breaks its rule
    read_register(REG_ERROR_COUNT, errors);
    answered = home.snoops_answered;
    home.snoop_in_fetch = 1;
    foreach (home.fetch_queue[index]) begin
      home.guest(home.fetch_queue[index].addr, GUEST_READ);
    end
    wait_snoops(answered + FETCH_TABLE_ENTRIES, 20 * FETCH_TABLE_ENTRIES);
    home.snoop_in_fetch = 0;
    expect_register(REG_ERROR_COUNT, errors);

    // the next ReadUnique waits for the first CompAck
    fetches_before = home.fetches;
    acks_before = home.comp_acks;
    start = cycle;
    home.hold_reads = 0;
    while (home.comp_acks == acks_before) begin
      @(posedge clk);
      if (home.fetches != fetches_before) begin
        fail($sformatf("ReadUnique number %0d leaves before any of the %0d outstanding has its CompAck",
                       FETCH_TABLE_ENTRIES + 1, FETCH_TABLE_ENTRIES));
      end
      if (cycle - start > 200) begin
        fail("no CompAck within 200 cycles of the home answering the held fetches");
      end
    end
    settle();
    expect_register(REG_ERROR_COUNT, errors);

    // COPY-BACK TABLE FULL OF STASHES: with notifications held no stash is
    // ready, so every entry waits with its CompDBIDResp in hand
    ntf_hold = 1;
    for (int index = 0; index < COPY_BACK_TABLE_ENTRIES + 10; index++) begin
      send(home.new_line(SET_W'(index), index[0], 0, 0), any_vector());
    end
    cycles(300);
    if (home.write_back_by_txn.size() != COPY_BACK_TABLE_ENTRIES) begin
      fail($sformatf("%0d stash WriteBackFull outstanding with notifications held, expected %0d", home.write_back_by_txn.size(),
                     COPY_BACK_TABLE_ENTRIES));
    end
    ntf_hold = 0;
    settle();

    // COPY-BACK TABLE FULL OF BOTH KINDS: the home holds every CompDBIDResp.
    // Stashes take most of the table, then misses in three full sets send
    // their victims' WriteBackFull and wait for the rest.
    for (int set_index = 0; set_index < 3; set_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        install(home.new_line(SET_W'(set_index + 50), 1'b1, 1, 0));
      end
    end
    home.hold_write_backs = 1;
    for (int index = 0; index < COPY_BACK_TABLE_ENTRIES - 8; index++) begin
      send(home.new_line(SET_W'(index), 1'b0, 0, 0), any_vector());
    end
    cycles(150);
    for (int index = 0; index < 12; index++) begin
      send(home.new_line(SET_W'(50 + index % 3), 1'b1, 1, 0), any_vector());
    end
    cycles(150);
    stashes_open = 0;
    foreach (home.write_back_by_txn[txn]) begin
      stashes_open += home.write_back_by_txn[txn].stash;
    end
    if (home.write_back_by_txn.size() != COPY_BACK_TABLE_ENTRIES || stashes_open != COPY_BACK_TABLE_ENTRIES - 8) begin
      fail($sformatf("%0d WriteBackFull outstanding, %0d of them stashes, expected %0d and %0d", home.write_back_by_txn.size(),
                     stashes_open, COPY_BACK_TABLE_ENTRIES, COPY_BACK_TABLE_ENTRIES - 8));
    end
    home.hold_write_backs = 0;
    settle(24, 6000);

    // DAT-IN CREDITS: a fill waits for its victim's copy-back in every fill
    // buffer line, so the home holds the CompData of one more fetch
    for (int set_index = 0; set_index < FILL_BUFFER_LINES; set_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        install(home.new_line(SET_W'(set_index + 20), 1'b0, 1, 0));
      end
    end
    home.hold_write_backs = 1;
    for (int set_index = 0; set_index < FILL_BUFFER_LINES; set_index++) begin
      send(home.new_line(SET_W'(set_index + 20), 1'b0, 1, 0), any_vector());
    end
    cycles(60);
    addr = home.new_line(6'd30, 1'b1, 0, 0);
    send(addr, any_vector());
    cycles(60);
    if (home.rx_held[CH_DAT_IN] != 0 || home.fetch_queue.size() != 1 || home.fetch_queue[0].addr != addr) begin
      fail($sformatf("with %0d fills waiting for their victims the home holds %0d DAT-in credits and %0d fetches",
                     FILL_BUFFER_LINES, home.rx_held[CH_DAT_IN], home.fetch_queue.size()));
    end
    home.hold_write_backs = 0;
    settle();

    // every receive channel used to its last credit: CompDBIDResps, CompData and
    // snoops released together
    home.snoop_limit = 3;
    for (int index = 0; index < 10; index++) begin
      crowded[index] = home.new_line(6'd18, 1'b0, 1, 0);
    end
    for (int index = 0; index < 4; index++) begin
      install(crowded[index]);
    end
    home.hold_write_backs = 1;
    for (int index = 0; index < 6; index++) begin
      send(home.new_line(SET_W'(index + 40), index[0], 0, 0), any_vector());
    end
    for (int index = 4; index < 10; index++) begin
      send(crowded[index], any_vector());
    end
    cycles(60);
    home.hold_reads = 1;
    for (int index = 0; index < 3; index++) begin
      send(home.new_line(SET_W'(index + 50), 1'b1, 0, 0), any_vector());
    end
    cycles(30);
    home.guest(crowded[0], GUEST_READ);
    home.guest(crowded[1], GUEST_CONSUME);
    home.guest(crowded[2], GUEST_READ);
    home.hold_reads = 0;
    home.hold_write_backs = 0;
    settle();
    // A receive channel runs dry only while the unit holds its credits back, so how
    // often it did is reported and not judged
    $display("receive credits ran out in %0d cycles on SNP, %0d on RSP in, %0d on DAT in",
             home.rx_starved[CH_SNP], home.rx_starved[CH_RSP_IN], home.rx_starved[CH_DAT_IN]);
    home.snoop_limit = 2;

    // every transmit channel out of credits in turn, under stash and snoop traffic
    for (int channel = 0; channel < 3; channel++) begin
      start_mixed_traffic(200, 2 * channel + 30);
      cycles(40);
      home.withhold[channel] = 1;
      cycles(80);
      home.withhold[channel] = 0;
      home.set_tx_limit(channel, 1);
      cycles(80);
      home.set_tx_limit(channel, 8);
      settle(24, 6000);
    end

    // receive link deactivation: every credit comes back before the acknowledge falls
    flush();
    home.rx_enable = 0;
    cycles(40);
    if (link_rx_activeack) begin
      fail("link_rx_activeack stays high after deactivation");
    end
    expect_register(REG_STATUS, STATUS_TX_ACTIVE | STATUS_IDLE);
    addr = home.new_line(6'd5, 1'b0, 0, 0);
    home.rx_enable = 1;
    wait_link();
    send(addr, any_vector());
    settle();
    home.guest(addr, GUEST_MOVE);
    send(addr, any_vector(), 4);
    settle();

    // COPY-BACK TABLE FULL OF WRITE-BACKS: four misses in each of ten full
    // sets, alternating banks, take every entry while the mesh withholds REQ
    // credits, so the requests leave lowest entry first and the copy-backs
    // reach entries above 31 in each bank. The victims in entries with an odd number of ones
    // in their index are snooped first, so every pair of entries one index bit
    // apart has one snooped and one written back.
    for (int set_index = 0; set_index < 10; set_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        send(home.new_line(SET_W'(set_index + 54), set_index[0], 1, 0), any_vector());
      end
    end
    settle(24, 6000);
    write_backs_before = home.write_back_requests;
    late_before = home.late_copy_backs;
    home.hold_write_backs = 1;
    home.withhold[CH_REQ] = 1;
    for (int set_index = 0; set_index < 10; set_index++) begin
      for (int way = 0; way < WAYS; way++) begin
        send(home.new_line(SET_W'(set_index + 54), set_index[0], 1, 0), any_vector());
      end
    end
    cycles(200);
    home.withhold[CH_REQ] = 0;
    cycles(200);
    if (home.write_back_by_txn.size() != COPY_BACK_TABLE_ENTRIES ||
        home.write_back_requests - write_backs_before != COPY_BACK_TABLE_ENTRIES) begin
      fail($sformatf("%0d WriteBackFull outstanding after %0d victims, expected %0d", home.write_back_by_txn.size(),
                     home.write_back_requests - write_backs_before, COPY_BACK_TABLE_ENTRIES));
    end
    answered = home.snoops_answered;
    foreach (home.write_back_by_txn[txn]) begin
      if ($countones(txn_entry(txn)) % 2 == 1) begin
        home.guest(home.write_back_by_txn[txn].addr, GUEST_READ);
      end
    end
    wait_snoops(answered + COPY_BACK_TABLE_ENTRIES / 2, 40 * COPY_BACK_TABLE_ENTRIES);
    home.hold_write_backs = 0;
    settle(24, 6000);
    if (home.late_copy_backs - late_before != COPY_BACK_TABLE_ENTRIES / 2) begin
      fail($sformatf("%0d of %0d snooped victims copied back with resp I", home.late_copy_backs - late_before,
                     COPY_BACK_TABLE_ENTRIES / 2));
    end

    // PARKING WITH EVERY FETCH OPEN
    park_in_every_entry(0);
    park_in_every_entry(1);
    finish_run();
  endtask

  // VICTIMS AND VALID BITS
  // The bench's copy of every set of both banks: the line in each way, the
  // valid bits and the pseudo-LRU tree as the block plan defines them
  addr_t way_line [2][SETS][WAYS];
  bit way_valid [2][SETS][WAYS];
  logic [2:0] plru_tree [2][SETS];

  function automatic logic bank_of(addr_t addr);
    return addr[0];
  endfunction

  function automatic logic [SET_W-1:0] set_of(addr_t addr);
    return addr[SET_W:1];
  endfunction

  function automatic int way_of(addr_t addr);
    for (int way = 0; way < WAYS; way++) begin
      if (way_valid[bank_of(addr)][set_of(addr)][way] && way_line[bank_of(addr)][set_of(addr)][way] == addr) begin
        return way;
      end
    end
    return -1;
  endfunction

  // Each bit on the way's path points away from it
  function void touch_way(logic bank, logic [SET_W-1:0] set, int way);
    plru_tree[bank][set][0] = way < 2;
    if (way < 2) begin
      plru_tree[bank][set][1] = way == 0;
    end else begin
      plru_tree[bank][set][2] = way == 2;
    end
  endfunction

  function automatic int next_victim(logic bank, logic [SET_W-1:0] set);
    for (int way = 0; way < WAYS; way++) begin
      if (!way_valid[bank][set][way]) begin
        return way;
      end
    end
    if (plru_tree[bank][set][0]) begin
      return plru_tree[bank][set][2] ? 3 : 2;
    end
    return plru_tree[bank][set][1] ? 1 : 0;
  endfunction

  function void check_set_held(logic bank, logic [SET_W-1:0] set);
    for (int way = 0; way < WAYS; way++) begin
      if (way_valid[bank][set][way] && !board.holds(way_line[bank][set][way])) begin
        fail($sformatf("line %012h in way %0d of set %0d, bank %0d, is no longer held", way_line[bank][set][way], way, set,
                       bank));
      end
    end
  endfunction

  // Messages for lines that the unit does not hold, at most one a set. Each line
  // is fetched and installed in the lowest invalid way of its set, else in the
  // way that the tree names, and a valid victim is written back.
  task automatic install_lines(addr_t lines [$]);
    addr_t victims [$];
    int unsigned fetches = home.fetches;
    int unsigned write_backs = home.write_back_requests;
    logic bank;
    logic [SET_W-1:0] set;
    int way;
    foreach (lines[index]) begin
      bank = bank_of(lines[index]);
      set = set_of(lines[index]);
      way = next_victim(bank, set);
      if (way_valid[bank][set][way]) begin
        victims.push_back(way_line[bank][set][way]);
      end
      way_line[bank][set][way] = lines[index];
      way_valid[bank][set][way] = 1;
      touch_way(bank, set, way);
      send(lines[index], any_vector());
    end
    settle(12, 8000);
    if (home.fetches != fetches + lines.size()) begin
      fail($sformatf("%0d messages for lines that the unit does not hold send %0d ReadUnique", lines.size(),
                     home.fetches - fetches));
    end
    foreach (victims[index]) begin
      if (board.holds(victims[index])) begin
        fail($sformatf("line %012h, the pseudo-LRU victim of set %0d in bank %0d, is still held after an install",
                       victims[index], set_of(victims[index]), bank_of(victims[index])));
      end
    end
    if (home.write_back_requests != write_backs + victims.size()) begin
      fail($sformatf("%0d installs send %0d WriteBackFull, expected %0d", lines.size(), home.write_back_requests - write_backs,
                     victims.size()));
    end
    foreach (lines[index]) begin
      check_set_held(bank_of(lines[index]), set_of(lines[index]));
    end
  endtask

  task automatic merge_line(addr_t addr);
    int unsigned fetches = home.fetches;
    send(addr, any_vector());
    settle(12);
    if (home.fetches != fetches) begin
      fail($sformatf("a message for the held line %012h fetches it", addr));
    end
    touch_way(bank_of(addr), set_of(addr), way_of(addr));
    check_set_held(bank_of(addr), set_of(addr));
  endtask

  // A snoop takes the line and leaves every other way of its set valid
  task automatic snoop_lines(addr_t lines [$]);
    int unsigned answered = home.snoops_answered;
    foreach (lines[index]) begin
      way_valid[bank_of(lines[index])][set_of(lines[index])][way_of(lines[index])] = 0;
      home.guest(lines[index], GUEST_READ);
    end
    settle(12, 8000);
    if (home.snoops_answered != answered + lines.size()) begin
      fail($sformatf("%0d of %0d snoops answered", home.snoops_answered - answered, lines.size()));
    end
    foreach (lines[index]) begin
      check_set_held(bank_of(lines[index]), set_of(lines[index]));
    end
  endtask

  task automatic run_replacement();
    addr_t lines [$];
    addr_t taken [$];
    logic bank;
    logic [SET_W-1:0] set;
    int way;

    setup();
    home.upper_first_percent = 50;
    home.snoop_limit = 2;
    foreach (way_valid[bank_index, set_index, way_index]) begin
      way_valid[bank_index][set_index][way_index] = 0;
    end

    // four installs and then four evictions in every set of both banks, with
    // ON or SN set in every line so that each fill installs
    for (int round = 0; round < 8; round++) begin
      lines.delete();
      for (int bank_index = 0; bank_index < 2; bank_index++) begin
        for (int set_index = 0; set_index < SETS; set_index++) begin
          lines.push_back(home.new_line(SET_W'(set_index), 1'(bank_index), round % 4 != 1, round % 4 == 1 || round % 4 == 3));
        end
      end
      install_lines(lines);
    end

    // For each index bit, the current victim of every set with that bit set is
    // merged and then every set installs a line. A tree update that reaches the
    // wrong set moves a victim.
    for (int index_bit = 0; index_bit < SET_W; index_bit++) begin
      int unsigned fetches = home.fetches;
      for (int bank_index = 0; bank_index < 2; bank_index++) begin
        for (int set_index = 0; set_index < SETS; set_index++) begin
          if (set_index[index_bit]) begin
            way = next_victim(1'(bank_index), SET_W'(set_index));
            touch_way(1'(bank_index), SET_W'(set_index), way);
            send(way_line[bank_index][set_index][way], any_vector());
          end
        end
      end
      settle(12, 8000);
      if (home.fetches != fetches) begin
        fail($sformatf("merges to held lines send %0d ReadUnique", home.fetches - fetches));
      end
      lines.delete();
      for (int bank_index = 0; bank_index < 2; bank_index++) begin
        for (int set_index = 0; set_index < SETS; set_index++) begin
          lines.push_back(home.new_line(SET_W'(set_index), 1'(bank_index), 1, index_bit[0]));
        end
      end
      install_lines(lines);
    end

    // one way of every set snooped, then the same lines asked for again
    for (int bank_index = 0; bank_index < 2; bank_index++) begin
      for (int set_index = 0; set_index < SETS; set_index++) begin
        taken.push_back(way_line[bank_index][set_index][(set_index + bank_index) % WAYS]);
      end
    end
    snoop_lines(taken);
    install_lines(taken);

    // merges, installs and snoops in a few sets, one at a time
    for (int round = 0; round < 8; round++) begin
      bank = round[0];
      set = SET_W'($urandom);
      for (int step = 0; step < 10; step++) begin
        way = $urandom_range(WAYS - 1);
        taken.delete();
        taken.push_back(way_line[bank][set][way]);
        case ($urandom_range(5))
          0, 1, 2: merge_line(taken[0]);
          3: install_lines('{home.new_line(set, bank, 1, 1'($urandom_range(1)))});
          4: begin
            snoop_lines(taken);
            install_lines(taken);
          end
          default: begin
            taken.push_back(way_line[bank][set][(way + 1 + $urandom_range(2)) % WAYS]);
            snoop_lines(taken);
            install_lines('{home.new_line(set, bank, 1'($urandom_range(1)), 1)});
            install_lines('{taken[0]});
          end
        endcase
      end
    end
    finish_run();
  endtask

  // PIPELINE MODEL COUNTEREXAMPLES
  // Each case starts from an idle unit and places its port events at fixed
  // cycles after an anchor cycle. A message, snoop or home response given the
  // cycle anchor + d is at its port in that cycle, and every case checks from
  // the home's log that it was.
  int case_slot = 0;

  // Lines of one slot share a set and bank, and slot + 2 is another set of the same bank
  function automatic int next_slot();
    case_slot += 4;
    return case_slot;
  endfunction

  function automatic addr_t case_line(int slot, logic on, logic sn);
    return home.new_line(SET_W'(slot >> 1), 1'(slot), on, sn);
  endfunction

  task automatic start_trial();
    flush();
    home.line_log.delete();
    ntf_log.delete();
  endtask

  task automatic wait_event(addr_t addr, log_kind_t kind, int limit = 200);
    longint start = cycle;
    while (home.first_event(addr, kind) < 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no %s for line %012h within %0d cycles", kind.name(), addr, limit));
      end
    end
  endtask

  function automatic void expect_event(addr_t addr, log_kind_t kind, longint planned);
    longint seen = home.first_event(addr, kind);
    if (seen != planned) begin
      fail($sformatf("bench timing: %s for line %012h in cycle %0d, planned for %0d", kind.name(), addr, seen, planned));
    end
  endfunction

  function void expect_accepted(longint planned);
    if (last_accept_at != planned) begin
      fail($sformatf("bench timing: message taken in cycle %0d, planned for %0d", last_accept_at, planned));
    end
  endfunction

  // ReadUnique sent and due at the home, whose CompData then waits for release_fill
  task automatic start_fetch(addr_t addr, logic [VECTOR_W-1:0] vector);
    home.read_held[addr] = 1;
    send(addr, vector);
    wait_event(addr, LOG_READ_UNIQUE);
    cycles(home.read_latency);
  endtask

  // First CompData beat in the given cycle, the second in the next
  function void release_fill(addr_t addr, longint first_beat_at);
    home.read_held.delete(addr);
    home.read_release[addr] = first_beat_at;
  endfunction

  // A set of four held lines whose pseudo-LRU victim is the first
  task automatic fill_set(addr_t first, int slot);
    install_with(first, 8'd1);
    for (int way = 1; way < WAYS; way++) begin
      install_with(case_line(slot, 1, 0), 8'd2);
    end
  endtask

  // Notifications accepted for the core and NV of a descriptor
  function automatic int notices_for(line_t created, output longint first_at);
    int count = 0;
    first_at = -1;
    foreach (ntf_log[index]) begin
      if (ntf_log[index].core == created[NDST_LSB +: CORE_W] && ntf_log[index].nv == created[NV_LSB +: VECTOR_W]) begin
        if (count == 0) begin
          first_at = ntf_log[index].at;
        end
        count++;
      end
    end
    return count;
  endfunction

  function void expect_vectors(addr_t addr, logic [VECTOR_W-1:0] first, logic [VECTOR_W-1:0] second, string name);
    if (!home.memory[addr][first] || !home.memory[addr][second]) begin
      fail($sformatf("%s: line %012h at the home lacks vector %0d or %0d", name, addr, first, second));
    end
  endfunction

  // ISSUE_HOLD_IN_SNOOP_CYCLE_1: an install fill offered around the snoop's
  // cycle 1 whose pseudo-LRU victim is the snooped line
  task automatic case_snoop_victim();
    for (int offset = -2; offset <= 3; offset++) begin
      int slot = next_slot();
      addr_t victim = case_line(slot, 1, 0);
      addr_t filled = case_line(slot, 0, 1);
      longint anchor;

      start_trial();
      fill_set(victim, slot);

      // The victim's WriteBackFull leaves with the ReadUnique, so its
      // CompDBIDResp is held until the snoop is answered. Otherwise the
      // copy-back could end before the snoop and leave nothing to answer.
      home.write_back_held[victim] = 1;
      start_fetch(filled, 8'd3);
      anchor = cycle;
      home.guest(victim, GUEST_READ, 8);
      release_fill(filled, anchor + 7 + offset);
      wait_event(victim, LOG_SNOOP_DATA);
      home.write_back_held.delete(victim);
      settle();
      expect_event(victim, LOG_SNOOP, anchor + 8);
      expect_event(filled, LOG_COMP_DATA, anchor + 8 + offset);

      if (home.count_events(victim, LOG_SNOOP_DATA) != 1 || home.count_events(victim, LOG_SNOOP_RESP) != 0) begin
        fail($sformatf("snooped victim, CompData %0d cycles after the snoop: answered %0d times with data and %0d without",
                       offset, home.count_events(victim, LOG_SNOOP_DATA), home.count_events(victim, LOG_SNOOP_RESP)));
      end
      foreach (home.line_log[index]) begin
        if (home.line_log[index].addr == victim && home.line_log[index].kind == LOG_COPY_BACK &&
            home.line_log[index].resp !== RESP_I) begin
          fail($sformatf("snooped victim, CompData %0d cycles after the snoop: copied back with resp %03b", offset,
                         home.line_log[index].resp));
        end
      end
      if (!board.holds(filled)) begin
        fail($sformatf("snooped victim, CompData %0d cycles after the snoop: the filled line is not held", offset));
      end
    end
    $display("model case ISSUE_HOLD_IN_SNOOP_CYCLE_1: snooped victim answered once, CompData 2 cycles before to 3 after the snoop");
  endtask

  // ISSUE_HOLD_IN_SNOOP_CYCLE_1 with three lines: a merge whose W may slip
  // behind the snoop, and an install fill offered in cycle 1 that would take
  // the merged line as its victim. The snoop is for a stash line of the same
  // bank whose notification waits, so it stays in cycle 4 while ntf_ready is
  // low. The home holds the stash's CompDBIDResp, since it sends no snoop
  // for a line between CompDBIDResp and the copy-back data.
  task automatic case_slipped_merge();
    for (int offset = -6; offset <= 0; offset++) begin
      int slot = next_slot();
      addr_t merged = case_line(slot, 1, 0);
      addr_t filled = case_line(slot, 1, 0);
      addr_t stashed = case_line(slot + 2, 0, 0);
      logic [VECTOR_W-1:0] vector = VECTOR_W'(100 - offset);
      longint anchor;

      start_trial();
      fill_set(merged, slot);
      start_fetch(filled, 8'd3);
      ntf_hold = 1;
      home.write_back_held[stashed] = 1;
      send(stashed, 8'd4);
      wait_event(stashed, LOG_WRITE_BACK_FULL);
      cycles(4);
      // The snoop is at SNP in anchor + 8, and the install fill is offered two
      // cycles after its last beat, in the snoop's cycle 1
      anchor = cycle;
      home.guest(stashed, GUEST_READ, 8);
      release_fill(filled, anchor + 6);
      send(merged, vector, 8 + offset);
      cycles(40);
      ntf_hold = 0;
      home.write_back_held.delete(stashed);
      settle();
      expect_event(stashed, LOG_SNOOP, anchor + 8);
      expect_event(filled, LOG_COMP_DATA, anchor + 7);
      expect_accepted(anchor + 8 + offset);

      flush();
      if (!home.memory[merged][vector]) begin
        fail($sformatf("slipped merge, message %0d cycles after the snoop: vector %0d is missing from line %012h at the home", offset,
                       vector, merged));
      end
    end
    $display("model case ISSUE_HOLD_IN_SNOOP_CYCLE_1: merged vector kept, message 6 cycles before to 0 after the snoop");
  endtask

  // TAG_PORT_HOLD: a merge to a held line of the same bank, timed to issue 0
  // to 6 cycles after the install fill. The held line is in the install's set
  // in one trial and in another set in the next. A message is at stage I two
  // cycles after it is at ing, and an install fill two cycles after its last beat.
  task automatic case_issue_after_install();
    for (int delay = 0; delay <= 6; delay++) begin
      for (int same_set = 0; same_set < 2; same_set++) begin
        int slot = next_slot();
        addr_t held = case_line(same_set ? slot : slot + 2, 1, 0);
        addr_t filled = case_line(slot, 0, 1);
        string where = same_set ? "its own set" : "another set";
        longint anchor;

        start_trial();
        install_with(held, 8'd1);
        start_fetch(filled, 8'd2);
        anchor = cycle;
        release_fill(filled, anchor + 1);
        send(held, 8'd3, 2 + delay);
        settle();
        expect_event(filled, LOG_COMP_DATA, anchor + 2);
        expect_accepted(anchor + 2 + delay);

        if (home.count_events(held, LOG_READ_UNIQUE, anchor) != 0) begin
          fail($sformatf("merge %0d cycles after an install in %s: the held line is fetched", delay, where));
        end
        if (!board.holds(filled) || !board.holds(held)) begin
          fail($sformatf("merge %0d cycles after an install in %s: a line is no longer held", delay, where));
        end
        send(filled, 8'd4);
        settle();
        if (home.count_events(filled, LOG_READ_UNIQUE, anchor) != 0) begin
          fail($sformatf("merge %0d cycles after an install in %s: a merge to the installed line fetches it", delay, where));
        end
      end
    end
    $display("model case TAG_PORT_HOLD: merges 0 to 6 cycles after an install hit, and the installed line stays held");
  endtask

  // FILL_KEEPS_ARRIVALS: vector 1 arrives around the cycle in which the fill
  // retires vector 0's entry. A message reaches the coalescing buffer one
  // cycle after it is at ing. A stash fill moves in the cycle after its last
  // beat, and an install fill writes in W six cycles after its last beat.
  task automatic case_fill_arrival();
    for (int sn = 0; sn < 2; sn++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        int slot = next_slot();
        addr_t addr = case_line(slot, 0, 1'(sn));
        int arrival = sn ? 11 + offset : 6 + offset;
        string kind = sn ? "install" : "stash";
        longint anchor;

        start_trial();
        start_fetch(addr, 8'd0);
        anchor = cycle;
        release_fill(addr, anchor + 5);
        send(addr, 8'd1, arrival);
        settle();
        expect_event(addr, LOG_COMP_DATA, anchor + 6);
        expect_accepted(anchor + arrival);
        flush();
        expect_vectors(addr, 8'd0, 8'd1, $sformatf("%s fill, vector 1 at %0d", kind, offset));
      end
    end
    $display("model case FILL_KEEPS_ARRIVALS: both vectors kept, vector 1 from 3 cycles before to 3 after the move or W");
  endtask

  // WAKE_ENTERING_WAIT: a message for a stash line whose C falls around the
  // cycle in which the second copy-back beat frees the entry, with no other
  // traffic to wake it
  task automatic case_wait_at_free();
    int first_gap = 0;
    int last_gap = 0;
    for (int offset = -5; offset <= 3; offset++) begin
      int slot = next_slot();
      addr_t addr = case_line(slot, 0, 0);
      line_t created = home.memory[addr];
      longint anchor;
      longint notified_at;
      longint deadline;

      start_trial();
      home.write_back_held[addr] = 1;
      send(addr, 8'd0);
      wait_event(addr, LOG_WRITE_BACK_FULL);
      while (notices_for(created, notified_at) == 0) begin
        @(posedge clk);
        if (cycle > home.first_event(addr, LOG_WRITE_BACK_FULL) + 100) begin
          fail("stash line: no notification within 100 cycles of its WriteBackFull");
        end
      end
      cycles(home.write_back_latency);
      anchor = cycle;
      home.write_back_held.delete(addr);
      home.write_back_release[addr] = anchor + 6;
      send(addr, 8'd1, 6 + offset);
      // A message that reaches C before the copy-back read is merged in place
      // and leaves with the stash. A later one waits for the copy-back and
      // fetches the line again. Either way it must not wait for ever.
      deadline = anchor + 6 + offset + 100;
      while (home.count_events(addr, LOG_COMP_ACK, anchor) == 0 && home.first_event(addr, LOG_COPY_BACK_DONE) < 0) begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("stash line, message %0d cycles after CompDBIDResp: neither copied back nor fetched again within 100 cycles",
                         offset));
        end
      end
      settle();
      expect_event(addr, LOG_COMP_DBID_RESP, anchor + 6);
      expect_accepted(anchor + 6 + offset);
      if (offset == -5) begin
        first_gap = int'(home.first_event(addr, LOG_COPY_BACK_DONE) - (anchor + 6 + offset));
      end
      last_gap = int'(home.first_event(addr, LOG_COPY_BACK_DONE) - (anchor + 6 + offset));
      flush();
      expect_vectors(addr, 8'd0, 8'd1, $sformatf("stash line, message %0d cycles after CompDBIDResp", offset));
    end
    $display("model case WAKE_ENTERING_WAIT: line fetched again, message %0d to %0d cycles before the second copy-back beat",
             first_gap, last_gap);
  endtask

  // DATA_WAITS_FOR_ACCEPTANCE: two stash lines with their notifications held,
  // a snoop of the second, and ntf_ready high in one cycle around the snoop's cycle 3
  task automatic case_owed_notification();
    for (int offset = -3; offset <= 3; offset++) begin
      int slot = next_slot();
      addr_t first = case_line(slot, 0, 0);
      addr_t second = case_line(slot + 1, 0, 0);
      line_t first_created = home.memory[first];
      line_t second_created = home.memory[second];
      longint anchor;
      longint first_at;
      longint second_at;
      longint data_at;
      int count;

      start_trial();
      ntf_hold = 1;
      home.write_back_held[second] = 1;
      send(first, 8'd0);
      send(second, 8'd1, 1);
      wait_event(first, LOG_COMP_DBID_RESP);
      wait_event(second, LOG_WRITE_BACK_FULL);
      cycles(4);
      anchor = cycle;
      home.guest(second, GUEST_MOVE, 4);
      ntf_pulse_at = anchor + 7 + offset;
      cycles(40);
      ntf_hold = 0;
      home.write_back_held.delete(second);
      settle();
      expect_event(second, LOG_SNOOP, anchor + 4);
      if (notices_for(first_created, first_at) != 1 || first_at != ntf_pulse_at) begin
        fail($sformatf("bench timing: the first notification is accepted in cycle %0d, ntf_ready was high in cycle %0d",
                       first_at, ntf_pulse_at));
      end

      count = notices_for(second_created, second_at);
      data_at = home.first_event(second, LOG_SNOOP_DATA);
      if (data_at < 0) begin
        fail($sformatf("owed notification, ntf_ready in snoop cycle %0d: no SnpRespData", 3 + offset));
      end
      if (count != 1 || second_at >= data_at) begin
        fail($sformatf("owed notification, ntf_ready in snoop cycle %0d: %0d notifications for the snooped line, the first in cycle %0d, SnpRespData in cycle %0d",
                       3 + offset, count, second_at, data_at));
      end
    end
    ntf_pulse_at = -1;
    $display("model case DATA_WAITS_FOR_ACCEPTANCE: owed notification accepted before the snoop data, ntf_ready in snoop cycles 0 to 6");
  endtask

  // MERGES TO EVICTED LINES AND TAG ROWS
  // The given line and three more of its set and bank with ON set
  function automatic void set_lines(int slot, addr_t first, ref addr_t lines [$]);
    lines.delete();
    lines.push_back(first);
    for (int way = 1; way < WAYS; way++) begin
      lines.push_back(case_line(slot, 1, 0));
    end
  endfunction

  // Installed in ways 0 to 3 in order, so that the pseudo-LRU victim is way 0.
  // The line in way 0 takes vector 1, the others vector 2.
  task automatic hold_set(addr_t lines [$]);
    foreach (lines[way]) begin
      install_with(lines[way], way == 0 ? 8'd1 : 8'd2);
    end
  endtask

  function automatic longint event_after(addr_t addr, log_kind_t kind, longint after);
    foreach (home.line_log[index]) begin
      if (home.line_log[index].addr == addr && home.line_log[index].kind == kind && home.line_log[index].at >= after) begin
        return home.line_log[index].at;
      end
    end
    return -1;
  endfunction

  function automatic logic [2:0] copy_back_resp(addr_t addr, longint after);
    foreach (home.line_log[index]) begin
      if (home.line_log[index].addr == addr && home.line_log[index].kind == LOG_COPY_BACK && home.line_log[index].at >= after) begin
        return home.line_log[index].resp;
      end
    end
    return 3'bxxx;
  endfunction

  function automatic int write_backs_since(addr_t lines [$], longint after);
    int count = 0;
    foreach (lines[index]) begin
      count += home.count_events(lines[index], LOG_WRITE_BACK_FULL, after);
    end
    return count;
  endfunction

  // The memory image is taken as the copy-back completes, because a later
  // stash of the same line overwrites it
  task automatic wait_copy_back(addr_t lines [$], longint after, output addr_t done, output line_t image);
    longint start = cycle;
    forever begin
      foreach (lines[index]) begin
        if (event_after(lines[index], LOG_COPY_BACK_DONE, after) >= 0) begin
          done = lines[index];
          image = home.memory[done];
          return;
        end
      end
      @(posedge clk);
      if (cycle - start > 300) begin
        fail($sformatf("no copy-back of line %012h or its set completes within 300 cycles", lines[0]));
      end
    end
  endtask

  // Messages to lines that the set must hold: merged with no fetch
  task automatic expect_hits(addr_t lines [$], logic [VECTOR_W-1:0] vector, string name);
    longint start = cycle;
    foreach (lines[index]) begin
      send(lines[index], vector);
    end
    settle();
    foreach (lines[index]) begin
      if (home.count_events(lines[index], LOG_READ_UNIQUE, start) != 0) begin
        fail($sformatf("%s: a message for line %012h, which the set must hold, fetches it", name, lines[index]));
      end
    end
  endtask

  // A message to a line whose way must be invalid: fetched once
  task automatic expect_miss(addr_t addr, logic [VECTOR_W-1:0] vector, string name);
    longint start = cycle;
    send(addr, vector);
    settle();
    if (home.count_events(addr, LOG_READ_UNIQUE, start) != 1) begin
      fail($sformatf("%s: a message for line %012h, whose way must be invalid, sends %0d ReadUnique, expected 1", name, addr,
                     home.count_events(addr, LOG_READ_UNIQUE, start)));
    end
  endtask

  // Every line of the set snooped: the held ones answer with data, the others with SnpResp_I
  task automatic expect_snoop_answers(addr_t held [$], addr_t gone [$], string name);
    longint start = cycle;
    int unsigned answered = home.snoops_answered;
    foreach (held[index]) begin
      home.guest(held[index], GUEST_READ);
    end
    foreach (gone[index]) begin
      home.guest(gone[index], GUEST_READ);
    end
    wait_snoops(answered + held.size() + gone.size());
    settle();
    foreach (held[index]) begin
      if (home.count_events(held[index], LOG_SNOOP_DATA, start) != 1) begin
        fail($sformatf("%s: line %012h, which the set must hold, answers its snoop without data", name, held[index]));
      end
    end
    foreach (gone[index]) begin
      if (home.count_events(gone[index], LOG_SNOOP_RESP, start) != 1) begin
        fail($sformatf("%s: line %012h, which the set must not hold, answers its snoop with data", name, gone[index]));
      end
    end
  endtask

  // P4, WRITE-BACK OUTSTANDING: a set of four held lines, an install fill that
  // evicts the line in way 0, whose CompDBIDResp the home holds until 6 cycles
  // after its WriteBackFull, and a message for the victim from 1 to 9 cycles
  // after the WriteBackFull, the last one in the cycle before the second
  // copy-back beat is at the port. In the second variant the victim has SN
  // set and a guest clears it with a snoop 2 cycles after the WriteBackFull,
  // so a waiting merge goes out with the snoop data and a later fetch is a
  // stash fill. The home then holds CompDBIDResp until 10 cycles after the
  // WriteBackFull, after the snoop's answer.
  task automatic case_write_back_merge();
    int captured = 0;
    int refetched = 0;
    int first_gap = 0;
    int last_gap = 0;
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = 1; offset <= 9; offset++) begin
        int slot = next_slot();
        addr_t lines [$];
        addr_t filled = case_line(slot, 1, 0);
        addr_t victim = case_line(slot, variant == 0, variant == 1);
        addr_t done;
        line_t created = home.memory[victim];
        line_t image;
        logic [VECTOR_W-1:0] vector = VECTOR_W'(140 + offset);
        logic [2:0] resp;
        string kind = variant ? "snooped" : "plain";
        string name = $sformatf("%s write-back, message %0d cycles after WriteBackFull", kind, offset);
        longint anchor;
        longint done_at;
        longint fetched_at;
        longint notified_at;
        int fetches;
        int notices;

        set_lines(slot, victim, lines);

        start_trial();
        hold_set(lines);
        home.write_back_held[victim] = 1;
        send(filled, 8'd3);
        wait_event(victim, LOG_WRITE_BACK_FULL);
        anchor = cycle;
        home.write_back_held.delete(victim);
        home.write_back_release[victim] = anchor + (variant ? 10 : 6);
        if (variant == 1) begin
          home.guest(victim, GUEST_CLEAR_SN, 2);
        end
        send(victim, vector, offset);
        wait_copy_back('{victim}, anchor, done, image);
        settle();
        expect_event(victim, LOG_COMP_DBID_RESP, anchor + (variant ? 10 : 6));
        expect_accepted(anchor + offset);
        if (variant == 1) begin
          expect_event(victim, LOG_SNOOP, anchor + 2);
        end

        // copy-back and the line given back
        resp = copy_back_resp(victim, anchor);
        if (resp !== (variant ? RESP_I : RESP_UD_PD)) begin
          fail($sformatf("%s: copy-back of line %012h with resp %03b, expected %03b", name, victim, resp,
                         variant ? RESP_I : RESP_UD_PD));
        end
        if (!image[1]) begin
          fail($sformatf("%s: line %012h is given back without vector 1, merged before its eviction", name, victim));
        end

        // the message either went out with the snoop data or fetched the line again
        done_at = event_after(victim, LOG_COPY_BACK_DONE, anchor);
        fetches = home.count_events(victim, LOG_READ_UNIQUE, anchor);
        fetched_at = event_after(victim, LOG_READ_UNIQUE, anchor);
        if (fetches > 1 || image[vector] == (fetches == 1)) begin
          fail($sformatf("%s: vector %0d of line %012h is %s the line given back, and the line is fetched %0d times after it",
                         name, vector, victim, image[vector] ? "in" : "missing from", fetches));
        end
        if (fetches == 1 && fetched_at <= done_at) begin
          fail($sformatf("%s: line %012h is fetched in cycle %0d, before its copy-back completes in cycle %0d", name, victim,
                         fetched_at, done_at));
        end
        if ((variant == 0 || offset >= 6) && fetches != 1) begin
          fail($sformatf("%s: vector %0d of line %012h, accepted after the line was read out, is in the line given back",
                         name, vector, victim));
        end
        if (variant == 1 && offset <= 1 && !image[vector]) begin
          fail($sformatf("%s: vector %0d of line %012h, accepted before the snoop, is missing from the snoop data", name,
                         vector, victim));
        end

        // only a stash fill owes a notification
        notices = notices_for(created, notified_at);
        if (notices != (variant == 1 && fetches == 1 ? 1 : 0)) begin
          fail($sformatf("%s: %0d notifications for line %012h, expected %0d", name, notices, victim,
                         variant == 1 && fetches == 1 ? 1 : 0));
        end

        if (variant == 1) begin
          if (image[vector]) begin
            captured++;
          end else begin
            refetched++;
          end
        end else begin
          if (offset == 1) begin
            first_gap = int'(done_at - (anchor + offset));
          end
          last_gap = int'(done_at - (anchor + offset));
        end
        flush();
        expect_vectors(victim, 8'd1, vector, name);
      end
    end
    if (captured == 0 || refetched == 0) begin
      fail($sformatf("snooped write-back: %0d messages went out with the snoop data and %0d fetched again, expected some of each",
                     captured, refetched));
    end
    $display("review case P4: a message %0d to %0d cycles before the victim's second copy-back beat waits and fetches it again",
             first_gap, last_gap);
    $display("review case P4: with a snoop of the victim, %0d messages taken by the snoop data and %0d fetched", captured, refetched);
  endtask

  // P4, VICTIM UNDER A MERGE: a set of four held lines, a fetch whose miss
  // takes the way-0 line as its victim in stage C, a fill whose last beat is
  // at anchor + 8, and a message for the victim from anchor + 4 to anchor + 14.
  // The victim is chosen at the miss, before every one of these messages, so
  // each message finds the line evicting, waits for its write-back and fetches
  // it again.
  task automatic case_victim_merge();
    int carried = 0;
    for (int offset = -6; offset <= 4; offset++) begin
      int slot = next_slot();
      addr_t lines [$];
      addr_t filled = case_line(slot, 0, 1);
      addr_t victim = case_line(slot, 1, 0);
      addr_t evicted;
      line_t created = home.memory[victim];
      line_t image;
      logic [VECTOR_W-1:0] vector = VECTOR_W'(170 + offset);
      string name = $sformatf("victim under a merge, message %0d cycles from the fill's stage I", offset);
      longint anchor;
      longint done_at;
      longint fetched_at;
      longint notified_at;
      int fetches;

      set_lines(slot, victim, lines);

      start_trial();
      hold_set(lines);
      start_fetch(filled, 8'd3);
      anchor = cycle;
      release_fill(filled, anchor + 7);
      send(victim, vector, 10 + offset);
      wait_copy_back(lines, anchor, evicted, image);
      settle();
      expect_event(filled, LOG_COMP_DATA, anchor + 8);
      expect_accepted(anchor + 10 + offset);

      if (evicted != victim) begin
        fail($sformatf("%s: line %012h is evicted, expected %012h in way 0", name, evicted, victim));
      end
      if (!board.holds(filled)) begin
        fail($sformatf("%s: the filled line %012h is not held", name, filled));
      end

      // the written-back data carries every merge applied before the victim was read
      fetches = home.count_events(victim, LOG_READ_UNIQUE, anchor);
      if (evicted == victim) begin
        done_at = event_after(victim, LOG_COPY_BACK_DONE, anchor);
        fetched_at = event_after(victim, LOG_READ_UNIQUE, anchor);
        if (!image[1]) begin
          fail($sformatf("%s: written-back data of line %012h lacks vector 1, merged at its install", name, victim));
        end
        if (fetches > 1 || image[vector] == (fetches == 1)) begin
          fail($sformatf("%s: vector %0d of line %012h is %s its written-back data, and the line is fetched %0d times after it",
                         name, vector, victim, image[vector] ? "in" : "missing from", fetches));
        end
        if (fetches == 1 && fetched_at <= done_at) begin
          fail($sformatf("%s: line %012h is fetched in cycle %0d, before its write-back completes in cycle %0d", name, victim,
                         fetched_at, done_at));
        end
        if (fetches != 1) begin
          fail($sformatf("%s: a merge issued behind the fill reaches the evicted line %012h", name, victim));
        end
        if (image[vector]) begin
          carried++;
        end
      end else begin
        if (!image[2]) begin
          fail($sformatf("%s: written-back data of line %012h lacks vector 2, merged at its install", name, evicted));
        end
        if (fetches != 0 || !board.holds(victim)) begin
          fail($sformatf("%s: line %012h is fetched %0d times though it was not evicted", name, victim, fetches));
        end
      end
      if (notices_for(created, notified_at) != 0) begin
        fail($sformatf("%s: a notification for line %012h, which has ON set", name, victim));
      end
      flush();
      expect_vectors(victim, 8'd1, vector, name);
    end
    if (carried != 0) begin
      fail($sformatf("victim under a merge: %0d trials carried a message that came after the miss into the write-back", carried));
    end
    $display("review case P4: victim chosen at the miss, every later message waits for its write-back and fetches it again");
  endtask

  // P5, SNOOP AND INSTALL IN ONE SET: way 0 is emptied by a snoop first. A
  // snoop of way 1, 2 or 3 is at SNP in anchor + 12, and the last beat of an
  // install fill for the set from 7 cycles before it to 4 after, so that the
  // fill's C, which writes the tag row, comes before the snoop or after the
  // snoop has cleared its way's valid flop. In either order the fill takes
  // way 0 and the snooped way stays invalid, though the row written by the
  // fill still holds the snooped line's tag.
  task automatic case_snoop_and_install();
    for (int offset = -7; offset <= 4; offset++) begin
      int slot = next_slot();
      int way = 1 + (offset + 7) % 3;
      addr_t lines [$];
      addr_t kept [$];
      addr_t filled = case_line(slot, 0, 1);
      addr_t snooped;
      string name = $sformatf("snoop of way %0d and install, CompData %0d cycles from the snoop", way, offset);
      longint anchor;
      longint start;

      set_lines(slot, case_line(slot, 1, 0), lines);
      snooped = lines[way];
      for (int index = 1; index < WAYS; index++) begin
        if (index != way) begin
          kept.push_back(lines[index]);
        end
      end
      kept.push_back(filled);

      start_trial();
      hold_set(lines);
      uncontended_snoop(lines[0], GUEST_READ);
      start_fetch(filled, 8'd3);
      anchor = cycle;
      home.guest(snooped, GUEST_READ, 12);
      release_fill(filled, anchor + 11 + offset);
      settle();
      expect_event(snooped, LOG_SNOOP, anchor + 12);
      expect_event(filled, LOG_COMP_DATA, anchor + 12 + offset);

      if (home.count_events(snooped, LOG_SNOOP_DATA) != 1 || home.count_events(snooped, LOG_SNOOP_RESP) != 0) begin
        fail($sformatf("%s: line %012h answered %0d times with data and %0d without", name, snooped,
                       home.count_events(snooped, LOG_SNOOP_DATA), home.count_events(snooped, LOG_SNOOP_RESP)));
      end
      if (write_backs_since(lines, anchor) != 0) begin
        fail($sformatf("%s: the install evicts a line though way 0 was free", name));
      end
      foreach (kept[index]) begin
        if (!board.holds(kept[index])) begin
          fail($sformatf("%s: line %012h is not held", name, kept[index]));
        end
      end

      // every way's tag: hits, one miss that refills the snooped way, snoops
      expect_hits(kept, 8'd4, name);
      start = cycle;
      expect_miss(snooped, 8'd5, name);
      if (write_backs_since(kept, start) != 0) begin
        fail($sformatf("%s: the fetched line %012h evicts another, so way %0d was not left invalid", name, snooped, way));
      end
      kept.push_back(snooped);
      expect_snoop_answers(kept, '{lines[0]}, name);
      foreach (kept[index]) begin
        if (!home.memory[kept[index]][index == kept.size() - 1 ? 5 : 4]) begin
          fail($sformatf("%s: line %012h at the home lacks the vector merged after the race", name, kept[index]));
        end
      end
    end
    $display("review case P5: snoop and install in one set, CompData 7 cycles before to 4 after the snoop, every way's tag as planned");
  endtask

  // P5, SNOOP AND STASH IN ONE SET: way 0 is emptied by a snoop first, a
  // snoop of way 1, 2 or 3 is at SNP in anchor + 8, and a stash fill of another
  // line of the set has its last beat at anchor + 2 to anchor + 13, so that its
  // tag row is written from 5 cycles before the snoop's cycle 0 to 6 after.
  // The stash line takes way 0 at its miss and leaves it again with its
  // copy-back, so no held line is evicted and the stashed line is fetched
  // again by its next message.
  task automatic case_snoop_and_stash();
    for (int offset = -6; offset <= 5; offset++) begin
      int slot = next_slot();
      int way = 1 + (offset + 6) % 3;
      addr_t lines [$];
      addr_t kept [$];
      addr_t held [$];
      addr_t gone [$];
      addr_t stashed = case_line(slot, 0, 0);
      addr_t snooped;
      line_t created = home.memory[stashed];
      string name = $sformatf("snoop of way %0d and stash, CompData %0d cycles from the snoop", way, offset);
      longint anchor;
      longint start;
      longint notified_at;
      longint copied_at;

      set_lines(slot, case_line(slot, 1, 0), lines);
      snooped = lines[way];
      for (int index = 1; index < WAYS; index++) begin
        if (index != way) begin
          kept.push_back(lines[index]);
        end
      end

      start_trial();
      hold_set(lines);
      uncontended_snoop(lines[0], GUEST_READ);
      start_fetch(stashed, 8'd6);
      anchor = cycle;
      home.guest(snooped, GUEST_READ, 8);
      release_fill(stashed, anchor + 7 + offset);
      settle();
      expect_event(snooped, LOG_SNOOP, anchor + 8);
      expect_event(stashed, LOG_COMP_DATA, anchor + 8 + offset);

      if (home.count_events(snooped, LOG_SNOOP_DATA) != 1 || home.count_events(snooped, LOG_SNOOP_RESP) != 0) begin
        fail($sformatf("%s: line %012h answered %0d times with data and %0d without", name, snooped,
                       home.count_events(snooped, LOG_SNOOP_DATA), home.count_events(snooped, LOG_SNOOP_RESP)));
      end
      if (write_backs_since(lines, anchor) != 0) begin
        fail($sformatf("%s: a held line of the set is evicted", name));
      end
      foreach (kept[index]) begin
        if (!board.holds(kept[index])) begin
          fail($sformatf("%s: line %012h is not held", name, kept[index]));
        end
      end

      // the stash copy-back, after its notification
      copied_at = event_after(stashed, LOG_COPY_BACK, anchor);
      if (home.count_events(stashed, LOG_WRITE_BACK_FULL, anchor) != 1 || copy_back_resp(stashed, anchor) !== RESP_UD_PD) begin
        fail($sformatf("%s: line %012h is not stashed once with resp UD_PD", name, stashed));
      end
      if (notices_for(created, notified_at) != 1 || notified_at >= copied_at) begin
        fail($sformatf("%s: %0d notifications for line %012h, the first in cycle %0d, stash data in cycle %0d", name,
                       notices_for(created, notified_at), stashed, notified_at, copied_at));
      end

      // every way's tag: the snooped line misses and refills an invalid way,
      // the others hit, and the stashed line misses and takes the last free way
      start = cycle;
      expect_miss(snooped, 8'd5, name);
      if (write_backs_since(kept, start) != 0) begin
        fail($sformatf("%s: the fetched line %012h evicts another, so way %0d was not left invalid", name, snooped, way));
      end
      expect_hits(kept, 8'd4, name);
      kept.push_back(snooped);
      start = cycle;
      expect_miss(stashed, 8'd7, name);
      foreach (kept[index]) begin
        if (home.count_events(kept[index], LOG_WRITE_BACK_FULL, start) != 0) begin
          gone.push_back(kept[index]);
        end else begin
          held.push_back(kept[index]);
        end
      end
      if (gone.size() != 0) begin
        fail($sformatf("%s: the fetch of line %012h evicts %0d lines of a set with a free way", name, stashed, gone.size()));
      end
      held.push_back(stashed);
      gone.push_back(lines[0]);
      expect_snoop_answers(held, gone, name);
      if (!home.memory[stashed][6] || !home.memory[stashed][7] || !home.memory[snooped][5]) begin
        fail($sformatf("%s: line %012h or %012h at the home lacks a vector merged after the race", name, stashed, snooped));
      end
    end
    $display("review case P5: snoop and stash in one set, CompData 6 cycles before to 5 after the snoop, every way's tag as planned");
  endtask

  // WAY STATES, FILL WRITES AND COPY-BACKS
  // Each case starts from an idle unit. Port events are placed at fixed cycles
  // after an anchor, as in the cases above, and checked from the home's log.

  function automatic int notices_at_or_after(line_t created, longint after);
    int count = 0;
    foreach (ntf_log[index]) begin
      if (ntf_log[index].core == created[NDST_LSB +: CORE_W] && ntf_log[index].nv == created[NV_LSB +: VECTOR_W] &&
          ntf_log[index].at >= after) begin
        count++;
      end
    end
    return count;
  endfunction

  // A vector either left in the line's copy-back data or, missing there, fetched the line once after it
  function automatic void expect_carried_or_fetched(addr_t addr, line_t image, logic [VECTOR_W-1:0] vector, longint after,
                                          string name);
    int fetches = home.count_events(addr, LOG_READ_UNIQUE, after);
    longint done_at = event_after(addr, LOG_COPY_BACK_DONE, after);
    longint fetched_at = event_after(addr, LOG_READ_UNIQUE, after);
    if (image[vector] ? fetches != 0 : fetches != 1) begin
      fail($sformatf("%s: vector %0d is %s the copy-back data of line %012h, and the line is fetched %0d times after it",
                     name, vector, image[vector] ? "in" : "missing from", addr, fetches));
    end
    if (fetches == 1 && fetched_at <= done_at) begin
      fail($sformatf("%s: line %012h is fetched in cycle %0d, before its copy-back completes in cycle %0d", name, addr,
                     fetched_at, done_at));
    end
  endfunction

  function automatic void expect_snooped_once(addr_t addr, string name);
    if (home.count_events(addr, LOG_SNOOP_DATA) != 1 || home.count_events(addr, LOG_SNOOP_RESP) != 0) begin
      fail($sformatf("%s: line %012h answered %0d times with data and %0d without", name, addr,
                     home.count_events(addr, LOG_SNOOP_DATA), home.count_events(addr, LOG_SNOOP_RESP)));
    end
  endfunction

  task automatic wait_notice(line_t created, int limit = 200);
    longint start = cycle;
    longint first_at;
    while (notices_for(created, first_at) == 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no notification to core %0d within %0d cycles", created[NDST_LSB +: CORE_W], limit));
      end
    end
  endtask

  // SNOOP OF AN EVICTING LINE: a set of four held lines and a miss that evicts
  // way 0, whose CompDBIDResp the home holds. A message for the victim comes
  // at anchor + (d + 1) / 2 and the snoop at anchor + d, where the anchor is the
  // victim's WriteBackFull. The snoop takes the line with data, the copy-back
  // carries resp I, and the fill waiting for the way is written after it.
  task automatic case_snoop_evicting();
    for (int delay = 1; delay <= 9; delay++) begin
      int slot = next_slot();
      addr_t lines [$];
      addr_t victim = case_line(slot, 1, 0);
      addr_t filled = case_line(slot, 1, 0);
      logic [VECTOR_W-1:0] vector = VECTOR_W'(60 + delay);
      string name = $sformatf("snoop of an evicting line %0d cycles after its WriteBackFull", delay);
      longint anchor;
      longint done_at;
      longint acked_at;

      set_lines(slot, victim, lines);
      start_trial();
      hold_set(lines);
      home.write_back_held[victim] = 1;
      send(filled, 8'd3);
      wait_event(victim, LOG_WRITE_BACK_FULL);
      anchor = cycle;
      send(victim, vector, (delay + 1) / 2);
      home.guest(victim, delay % 2 ? GUEST_MOVE : GUEST_READ, delay);
      cycles(delay + 30);
      home.write_back_held.delete(victim);
      settle();
      expect_event(victim, LOG_SNOOP, anchor + delay);
      expect_accepted(anchor + (delay + 1) / 2);

      expect_snooped_once(victim, name);
      if (copy_back_resp(victim, anchor) !== RESP_I) begin
        fail($sformatf("%s: copy-back with resp %03b, expected I", name, copy_back_resp(victim, anchor)));
      end
      done_at = event_after(victim, LOG_COPY_BACK_DONE, anchor);
      acked_at = event_after(filled, LOG_COMP_ACK, anchor);
      if (!board.holds(filled) || acked_at <= done_at) begin
        fail($sformatf("%s: the fill of line %012h is acknowledged in cycle %0d, its victim's copy-back completes in cycle %0d",
                       name, filled, acked_at, done_at));
      end
      flush();
      expect_vectors(victim, 8'd1, vector, name);
      expect_vectors(filled, 8'd3, 8'd3, name);
    end
    $display("way case: snoop of an evicting line 1 to 9 cycles after its WriteBackFull, answered with data, copy-back resp I");
  endtask

  // SNOOP AROUND THE VICTIM CHOICE: a message for a line of a full set makes
  // stage C choose the pseudo-LRU line as its victim, and the home snoops that
  // line d cycles after the message, d = 0 to 12, with the victim's
  // CompDBIDResp held. Whichever comes first, the line is answered once with
  // data, and a WriteBackFull sent for it afterwards copies back with resp I
  // and no data. A snoop that reaches the snoop register in the cycle after
  // stage C must find the victim's copy-back entry although the entry is
  // written into the table a cycle after stage C.
  task automatic case_snoop_at_victim_choice();
    for (int delay = 0; delay <= 12; delay++) begin
      int slot = next_slot();
      addr_t lines [$];
      addr_t victim = case_line(slot, 1, 0);
      addr_t filled = case_line(slot, 1, 0);
      string name = $sformatf("snoop of the victim %0d cycles after the message that evicts it", delay);
      longint anchor;
      logic [2:0] resp;

      set_lines(slot, victim, lines);
      start_trial();
      hold_set(lines);
      home.write_back_held[victim] = 1;
      anchor = cycle;
      send(filled, 8'd3);
      home.guest(victim, GUEST_READ, delay);
      cycles(delay + 30);
      home.write_back_held.delete(victim);
      settle();

      expect_snooped_once(victim, name);
      resp = copy_back_resp(victim, anchor);
      if (event_after(victim, LOG_WRITE_BACK_FULL, anchor) >= 0 && resp !== RESP_I) begin
        fail($sformatf("%s: copy-back with resp %03b, expected I", name, resp));
      end
      flush();
      expect_vectors(filled, 8'd3, 8'd3, name);
    end
    $display("way case: snoop of the victim 0 to 12 cycles after the message that evicts it, answered once with data");
  endtask

  // SNOOP OF A STASH-PENDING LINE: the stash's CompDBIDResp is held and the
  // hypervisor moves the vCPU d cycles after the stash's WriteBackFull, with a
  // message for the line a cycle earlier. In the second variant ntf_ready is
  // low, so the snoop also finds the notification owed.
  task automatic case_snoop_stash_pending();
    for (int variant = 0; variant < 2; variant++) begin
      for (int delay = 2; delay <= 8; delay++) begin
        int slot = next_slot();
        addr_t stashed = case_line(slot, 0, 0);
        line_t created = home.memory[stashed];
        logic [VECTOR_W-1:0] vector = VECTOR_W'(70 + delay);
        string name = $sformatf("snoop of a stash-pending line %0d cycles after its WriteBackFull, ntf_ready %s", delay,
                                variant ? "low" : "high");
        longint anchor;
        longint data_at;
        longint notified_at;

        start_trial();
        ntf_hold = variant;
        home.write_back_held[stashed] = 1;
        send(stashed, 8'd5);
        wait_event(stashed, LOG_WRITE_BACK_FULL);
        anchor = cycle;
        send(stashed, vector, delay - 1);
        home.guest(stashed, GUEST_MOVE, delay);
        cycles(delay + 30);
        ntf_hold = 0;
        wait_event(stashed, LOG_SNOOP_DATA);
        cycles(10);
        home.write_back_held.delete(stashed);
        settle();
        expect_event(stashed, LOG_SNOOP, anchor + delay);
        expect_accepted(anchor + delay - 1);

        expect_snooped_once(stashed, name);
        data_at = home.first_event(stashed, LOG_SNOOP_DATA);
        if (notices_for(created, notified_at) != 1 || notified_at >= data_at) begin
          fail($sformatf("%s: %0d notifications to the old core, the first in cycle %0d, snoop data in cycle %0d", name,
                         notices_for(created, notified_at), notified_at, data_at));
        end
        if (copy_back_resp(stashed, anchor) !== RESP_I || home.cached_by.exists(stashed)) begin
          fail($sformatf("%s: the stash reaches a core after the snoop (copy-back resp %03b)", name,
                         copy_back_resp(stashed, anchor)));
        end

        // the next message fetches the moved descriptor and stashes it to the new core
        send(stashed, 8'd9);
        settle();
        if (notices_at_or_after(created, data_at) != 0 || home.count_events(stashed, LOG_READ_UNIQUE, anchor) != 1) begin
          fail($sformatf("%s: the line is not fetched once again, or the old core is notified again", name));
        end
        flush();
        expect_vectors(stashed, 8'd5, vector, name);
        expect_vectors(stashed, 8'd9, 8'd9, name);
      end
    end
    $display("way case: snoop of a stash-pending line 2 to 8 cycles after its WriteBackFull, nothing to the old core after it");
  endtask

  // R2, MERGE AT THE COPY-BACK READ GRANT: three held lines and a stash line
  // in one set. The stash's notification is accepted and its CompDBIDResp is
  // at anchor + 8, and a message for the line comes from 6 cycles before it to
  // 8 after, so that its stage C falls on both sides of the read grant. Once
  // the copy-back completes a new line of the set takes the freed way.
  task automatic case_merge_at_grant();
    int carried = 0;
    int refetched = 0;
    for (int offset = -6; offset <= 8; offset++) begin
      int slot = next_slot();
      addr_t stashed = case_line(slot, 0, 0);
      addr_t next = case_line(slot, 1, 0);
      addr_t done;
      line_t created = home.memory[stashed];
      line_t image;
      logic [VECTOR_W-1:0] vector = VECTOR_W'(110 + offset);
      string name = $sformatf("message %0d cycles from the CompDBIDResp of a stash-pending line", offset);
      longint anchor;
      longint notified_at;

      start_trial();
      for (int way = 0; way < WAYS - 1; way++) begin
        install_with(case_line(slot, 1, 0), 8'd2);
      end
      home.write_back_held[stashed] = 1;
      send(stashed, 8'd0);
      wait_event(stashed, LOG_WRITE_BACK_FULL);
      wait_notice(created);
      cycles(home.write_back_latency);
      anchor = cycle;
      home.write_back_held.delete(stashed);
      home.write_back_release[stashed] = anchor + 8;
      send(stashed, vector, 8 + offset);
      wait_copy_back('{stashed}, anchor, done, image);
      while (cycle <= anchor + 8 + offset) begin
        @(posedge clk);
      end
      expect_accepted(anchor + 8 + offset);
      send(next, 8'd4);
      settle();
      expect_event(stashed, LOG_COMP_DBID_RESP, anchor + 8);

      if (copy_back_resp(stashed, anchor) !== RESP_UD_PD || notices_for(created, notified_at) != 1) begin
        fail($sformatf("%s: copy-back resp %03b and %0d notifications, expected UD_PD and 1", name,
                       copy_back_resp(stashed, anchor), notices_for(created, notified_at)));
      end
      expect_carried_or_fetched(stashed, image, vector, anchor, name);
      if (image[vector]) begin
        carried++;
      end else begin
        refetched++;
      end
      flush();
      expect_vectors(stashed, 8'd0, vector, name);
      if (home.memory[next][vector] || !home.memory[next][4]) begin
        fail($sformatf("%s: line %012h, which took the freed way, holds vector %b of the stash and vector 4 %b", name, next,
                       home.memory[next][vector], home.memory[next][4]));
      end
    end
    if (carried == 0 || refetched == 0) begin
      fail($sformatf("merge at the copy-back read grant: %0d vectors went out with the stash and %0d fetched the line again, expected some of each",
                     carried, refetched));
    end
    $display("review case R2: %0d messages carried by the stash and %0d that fetched the line again, none lost", carried,
             refetched);
  endtask

  // R3, MESSAGE AT THE FILL WRITE: a message for a line from 4 cycles before
  // the second CompData beat of its fetch to 8 after it. Variants: a stash
  // line with one vector parked in its fetch entry, a stash line with two
  // (no room left), and an install.
  task automatic case_message_at_fill();
    string kinds [3] = '{"stash line, one parked vector", "stash line, two parked vectors", "install"};
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = -4; offset <= 8; offset++) begin
        int slot = next_slot();
        addr_t addr = case_line(slot, variant == 2, 0);
        line_t created = home.memory[addr];
        logic [VECTOR_W-1:0] vector = VECTOR_W'(130 + offset);
        string name = $sformatf("%s, message %0d cycles from the second CompData beat", kinds[variant], offset);
        longint anchor;
        longint notified_at;

        start_trial();
        home.read_held[addr] = 1;
        send(addr, 8'd0);
        if (variant == 1) begin
          send(addr, 8'd1, 1);
        end
        wait_event(addr, LOG_READ_UNIQUE);
        cycles(home.read_latency + 2);
        anchor = cycle;
        release_fill(addr, anchor + 4);
        send(addr, vector, 5 + offset);
        settle();
        expect_event(addr, LOG_COMP_DATA, anchor + 5);
        expect_accepted(anchor + 5 + offset);

        if (variant == 2) begin
          if (home.count_events(addr, LOG_READ_UNIQUE, anchor) != 0 || !board.holds(addr)) begin
            fail($sformatf("%s: the installed line is fetched again or not held", name));
          end
        end else begin
          if (notices_for(created, notified_at) != 1) begin
            fail($sformatf("%s: %0d notifications, expected 1", name, notices_for(created, notified_at)));
          end
          if (home.count_events(addr, LOG_READ_UNIQUE, anchor) > 1) begin
            fail($sformatf("%s: line fetched %0d times after its fill", name, home.count_events(addr, LOG_READ_UNIQUE, anchor)));
          end
        end
        flush();
        expect_vectors(addr, 8'd0, vector, name);
        if (variant == 1) begin
          expect_vectors(addr, 8'd1, 8'd1, name);
        end
      end
    end
    $display("review case R3: every vector kept, message 4 cycles before to 8 after the fill's second beat, three kinds of fill");
  endtask

  // R4, VICTIM WRITTEN BACK BEFORE ITS FILL: a set of four held lines and a
  // miss whose fill the home holds. The victim's CompDBIDResp is at anchor + 6,
  // and a second miss for the set comes from 4 cycles before it to 8 after, so
  // that it finds the first miss's way evicting, being copied or reserved. The
  // first fill comes after the second one's CompAck, or with its ReadUnique.
  task automatic case_victim_before_fill();
    for (int offset = -4; offset <= 8; offset++) begin
      int slot = next_slot();
      addr_t lines [$];
      addr_t kept [$];
      addr_t gone [$];
      addr_t victim = case_line(slot, 1, 0);
      addr_t first = case_line(slot, 1, 0);
      addr_t second = case_line(slot, 0, 1);
      bit late = offset % 2 == 0;
      string name = $sformatf("second miss %0d cycles from the first victim's CompDBIDResp, first fill %s", offset,
                              late ? "last" : "with the second ReadUnique");
      longint anchor;

      set_lines(slot, victim, lines);
      start_trial();
      hold_set(lines);
      home.read_held[first] = 1;
      home.write_back_held[victim] = 1;
      send(first, 8'd3);
      wait_event(victim, LOG_WRITE_BACK_FULL);
      anchor = cycle;
      home.write_back_held.delete(victim);
      home.write_back_release[victim] = anchor + 6;
      send(second, 8'd4, 6 + offset);
      wait_event(second, LOG_READ_UNIQUE);
      if (late) begin
        wait_event(second, LOG_COMP_ACK);
        cycles(4);
      end
      release_fill(first, cycle + 1);
      settle();
      expect_event(victim, LOG_COMP_DBID_RESP, anchor + 6);
      expect_accepted(anchor + 6 + offset);

      if (!board.holds(first) || !board.holds(second)) begin
        fail($sformatf("%s: a fetched line is not held", name));
      end
      for (int way = 1; way < WAYS; way++) begin
        if (home.count_events(lines[way], LOG_WRITE_BACK_FULL, anchor) != 0) begin
          gone.push_back(lines[way]);
        end else begin
          kept.push_back(lines[way]);
        end
      end
      if (gone.size() != 1) begin
        fail($sformatf("%s: the second miss evicts %0d held lines, expected 1", name, gone.size()));
      end
      gone.push_back(victim);
      kept.push_back(first);
      kept.push_back(second);
      expect_hits(kept, 8'd5, name);
      expect_snoop_answers(kept, gone, name);
      expect_vectors(first, 8'd3, 8'd5, name);
      expect_vectors(second, 8'd4, 8'd5, name);
    end
    $display("review case R4: second miss 4 cycles before to 8 after the victim's CompDBIDResp takes another way, both fills kept");
  endtask

  // FILL BEFORE ITS VICTIM'S CompDBIDResp: a set of four held lines and a miss
  // that evicts way 0. The fill's second beat is at anchor + 2 and the
  // victim's CompDBIDResp from 1 cycle before it to 10 after, so the fill
  // waits in the fill buffer. Messages for both lines come meanwhile.
  task automatic case_fill_before_victim();
    for (int offset = -1; offset <= 10; offset++) begin
      int slot = next_slot();
      addr_t lines [$];
      addr_t victim = case_line(slot, 1, 0);
      addr_t filled = case_line(slot, 1, 0);
      addr_t done;
      line_t image;
      string name = $sformatf("victim's CompDBIDResp %0d cycles after the fill's second beat", offset);
      longint anchor;
      longint done_at;
      longint acked_at;

      set_lines(slot, victim, lines);
      start_trial();
      hold_set(lines);
      home.write_back_held[victim] = 1;
      home.read_held[filled] = 1;
      send(filled, 8'd3);
      wait_event(filled, LOG_READ_UNIQUE);
      wait_event(victim, LOG_WRITE_BACK_FULL);
      cycles(home.write_back_latency);
      anchor = cycle;
      release_fill(filled, anchor + 1);
      home.write_back_held.delete(victim);
      home.write_back_release[victim] = anchor + 2 + offset;
      send(filled, 8'd4, 3);
      send(victim, 8'd5, 4);
      wait_copy_back('{victim}, anchor, done, image);
      settle();
      expect_event(filled, LOG_COMP_DATA, anchor + 2);
      expect_event(victim, LOG_COMP_DBID_RESP, anchor + 2 + offset);
      expect_accepted(anchor + 4);

      done_at = event_after(victim, LOG_COPY_BACK_DONE, anchor);
      acked_at = event_after(filled, LOG_COMP_ACK, anchor);
      if (copy_back_resp(victim, anchor) !== RESP_UD_PD || !image[1]) begin
        fail($sformatf("%s: the victim's copy-back has resp %03b or lacks vector 1", name, copy_back_resp(victim, anchor)));
      end
      if (!board.holds(filled) || acked_at <= done_at) begin
        fail($sformatf("%s: CompAck of the fill in cycle %0d, the victim's copy-back completes in cycle %0d", name, acked_at,
                       done_at));
      end
      expect_carried_or_fetched(victim, image, 8'd5, anchor, name);
      flush();
      expect_vectors(filled, 8'd3, 8'd4, name);
      expect_vectors(victim, 8'd1, 8'd5, name);
    end
    $display("way case: fill 1 cycle after to 10 before its victim's CompDBIDResp, acknowledged after the victim's copy-back");
  endtask

  // SET WITH NO INVALID OR HELD WAY: four stash-pending lines in the first
  // variant. In the second, two stash-pending lines, a reserved way whose fill
  // the home holds and an evicting way whose CompDBIDResp it holds. A further
  // miss for the set sends no ReadUnique until the first stash's copy-back
  // frees its way, and then completes.
  task automatic case_set_without_way();
    for (int variant = 0; variant < 2; variant++) begin
      int slot = next_slot();
      addr_t stashed [$];
      addr_t others [$];
      addr_t further = case_line(slot, 1, 0);
      string name = variant ? "two stash-pending ways, a reserved and an evicting one" : "four stash-pending ways";
      longint start;
      longint freed_at;

      start_trial();
      if (variant == 1) begin
        others.push_back(case_line(slot, 1, 0));
        install_with(others[0], 8'd1);
      end
      for (int way = 0; way < (variant ? 2 : WAYS); way++) begin
        stashed.push_back(case_line(slot, 0, 0));
        home.write_back_held[stashed[way]] = 1;
        send(stashed[way], 8'd2);
        wait_event(stashed[way], LOG_WRITE_BACK_FULL);
      end
      if (variant == 1) begin
        others.push_back(case_line(slot, 1, 0));
        home.read_held[others[1]] = 1;
        send(others[1], 8'd3);
        wait_event(others[1], LOG_READ_UNIQUE);
        others.push_back(case_line(slot, 1, 0));
        home.write_back_held[others[0]] = 1;
        send(others[2], 8'd4);
        wait_event(others[0], LOG_WRITE_BACK_FULL);
        wait_event(others[2], LOG_COMP_DATA);
      end
      start = cycle;
      send(further, 8'd7);
      cycles(80);
      if (home.count_events(further, LOG_READ_UNIQUE, start) != 0) begin
        fail($sformatf("%s: a miss for the set sends ReadUnique with no way to take", name));
      end
      home.write_back_held.delete(stashed[0]);
      wait_event(further, LOG_READ_UNIQUE, 300);
      freed_at = event_after(stashed[0], LOG_COPY_BACK_DONE, start);
      if (freed_at < 0 || home.first_event(further, LOG_READ_UNIQUE) <= freed_at) begin
        fail($sformatf("%s: ReadUnique of the waiting miss in cycle %0d, the first stash's copy-back completes in cycle %0d", name,
                       home.first_event(further, LOG_READ_UNIQUE), freed_at));
      end
      home.write_back_held.delete();
      home.read_held.delete();
      settle();
      if (!board.holds(further)) begin
        fail($sformatf("%s: the waiting miss does not complete", name));
      end
      flush();
      expect_vectors(further, 8'd7, 8'd7, name);
      foreach (stashed[index]) begin
        expect_vectors(stashed[index], 8'd2, 8'd2, name);
      end
    end
    $display("way case: a miss for a set with no invalid or held way waits for a way and completes");
  endtask

  // SNOOP OF ANOTHER SET IN STAGE C'S CYCLE: a message for a line of an
  // empty set misses, and the home snoops a held line of another set of the
  // same bank d cycles after the message, d = 1 to 12. A snoop takes the
  // bank's tag port in its first cycle, which holds the bank's issue and
  // cancels its T stage, but it cancels stage C only for a line of its own
  // set. So the ReadUnique leaves in the cycle that it leaves without a snoop
  // at every offset but the two whose snoop meets the miss's issue or T.
  task automatic case_snoop_of_other_set();
    longint alone = -1;
    int late [$];
    string offsets = "";
    for (int delay = 0; delay <= 12; delay++) begin
      int slot = next_slot();
      addr_t held = case_line(slot + 2, 1, 0);
      addr_t missed = case_line(slot, 1, 0);
      string name = delay ? $sformatf("snoop of another set %0d cycles after a miss", delay) : "miss without a snoop";
      longint anchor;
      longint sent;

      start_trial();
      install_with(held, 8'd1);
      anchor = cycle;
      send(missed, 8'd5);
      if (delay > 0) begin
        home.guest(held, GUEST_READ, delay);
      end
      cycles(delay + 30);
      settle();
      expect_accepted(anchor + 1);
      if (delay > 0) begin
        expect_event(held, LOG_SNOOP, anchor + delay);
      end
      sent = event_after(missed, LOG_READ_UNIQUE, anchor);
      if (sent < 0) begin
        fail($sformatf("%s: no ReadUnique", name));
      end else if (delay == 0) begin
        alone = sent - anchor;
      end else if (sent - anchor != alone) begin
        late.push_back(delay);
      end
      flush();
      expect_vectors(missed, 8'd5, 8'd5, name);
    end
    foreach (late[index]) begin
      offsets = {offsets, index ? ", " : "", $sformatf("%0d", late[index])};
    end
    if (late.size() > 2 || (late.size() == 2 && late[1] != late[0] + 1)) begin
      fail($sformatf("a snoop of another set delays the miss's ReadUnique at offsets %s, more than its issue and T", offsets));
    end
    $display("way case: a snoop of another set of the bank delays a miss only at its issue and T (offsets %s)", offsets);
  endtask

  task automatic run_way_states();
    setup();
    home.keep_log = 1;
    case_snoop_evicting();
    case_snoop_at_victim_choice();
    case_snoop_stash_pending();
    case_merge_at_grant();
    case_message_at_fill();
    case_victim_before_fill();
    case_fill_before_victim();
    case_set_without_way();
    case_snoop_of_other_set();
    home.keep_log = 0;
    finish_run();
  endtask

  task automatic run_model_cases();
    setup();
    home.keep_log = 1;
    case_snoop_victim();
    case_slipped_merge();
    case_issue_after_install();
    case_fill_arrival();
    case_wait_at_free();
    case_owed_notification();
    case_write_back_merge();
    case_victim_merge();
    case_snoop_and_install();
    case_snoop_and_stash();
    home.keep_log = 0;
    finish_run();
  endtask

  // VECTORS COLLECTED FOR A FETCH
  // In an idle unit a message for a missing line leaves as ReadUnique
  // FETCH_DEPTH cycles after ing takes it: the ingress queue, its head
  // register, the coalescing entry, I, T, C and the REQ register. A vector taken
  // that long before the fetch's first CompData beat has passed every stage
  // that could still miss the fetch, so the line must leave with it.
  localparam int FETCH_DEPTH = 7;

  task automatic check_fetch_depth();
    addr_t addr = home.new_line(6'd63, 1'b0, 1, 0);
    longint taken;
    longint sent;
    settle();
    send(addr, 8'd9);
    wait_event(addr, LOG_READ_UNIQUE);
    taken = last_accept_at;
    sent = home.first_event(addr, LOG_READ_UNIQUE);
    settle();
    $display("fill case: a miss in an idle unit sends ReadUnique %0d cycles after ing takes its message", sent - taken);
    if (sent - taken > FETCH_DEPTH) begin
      fail($sformatf("bench timing: ReadUnique %0d cycles after its message, more than the %0d of the pipeline", sent - taken,
                     FETCH_DEPTH));
      return;
    end
  endtask

  // CASE A, A STASH: a line with ON and SN clear takes vector 203, which
  // fetches it, and vectors 207 and 26 while the home holds its CompData, so
  // two park with the fetch and the third waits in a coalescing entry. Messages
  // to five held lines of the same bank, one a cycle, then keep its merge
  // pipeline busy from d cycles after the ReadUnique, and the first CompData
  // beat comes 13 cycles after it. The stash must leave with all three vectors.
  task automatic case_stash_collected();
    addr_t held [5];
    for (int index = 0; index < 5; index++) begin
      held[index] = home.new_line(SET_W'(index + 1), 1'b1, 1, 0);
      install(held[index]);
    end
    for (int delay = 6; delay <= 18; delay++) begin
      addr_t addr = home.new_line(SET_W'(delay + 4), 1'b1, 0, 0);
      string name = $sformatf("case A, messages to held lines %0d cycles after the ReadUnique", delay);
      longint anchor;
      addr_t done [$];
      line_t image;

      settle();
      home.line_log.delete();
      home.read_held[addr] = 1;
      send(addr, 8'd203);
      wait_event(addr, LOG_READ_UNIQUE);
      anchor = cycle;
      send(addr, 8'd207, 2);
      send(addr, 8'd26, 3);
      for (int index = 0; index < 60; index++) begin
        send(held[index % 5], any_vector(), delay + index);
      end
      release_fill(addr, anchor + 13);
      done.push_back(addr);
      wait_copy_back(done, anchor, done[0], image);
      settle();
      expect_event(addr, LOG_COMP_DATA, anchor + 14);
      if (!image[203] || !image[207] || !image[26]) begin
        fail($sformatf("%s: the stash of line %012h leaves with vectors 203, 207, 26 at %b%b%b", name, addr, image[203],
                       image[207], image[26]));
        return;
      end
      if (home.count_events(addr, LOG_READ_UNIQUE, anchor) != 1) begin
        fail($sformatf("%s: line %012h is fetched %0d times", name, addr, home.count_events(addr, LOG_READ_UNIQUE, anchor)));
        return;
      end
    end
    $display("fill case A: a stash with two parked vectors and one in a coalescing entry leaves with all three, messages to held lines 6 to 18 cycles after the ReadUnique");
  endtask

  // CASE B, A WRITE-BACK: five lines of one set with ON set take messages at
  // random, one every 1.5 cycles on average, so that every fetch evicts
  // another of them, while the home answers in 3 to 10 cycles. Each write-back must hold the vectors collected for its
  // line's fetch, which the model checks.
  task automatic case_write_back_collected();
    home.read_latency = 3;
    home.read_spread = 7;
    home.write_back_latency = 3;
    home.write_back_spread = 7;
    for (int round = 0; round < 8; round++) begin
      addr_t lines [5];
      int slot = 0;
      for (int index = 0; index < 5; index++) begin
        lines[index] = home.new_line(SET_W'(20 + round), 1'(round), 1, 0);
      end
      for (int index = 0; index < 150; index++) begin
        slot += $urandom_range(2, 1);
        send(lines[$urandom_range(4)], any_vector(), slot);
      end
      settle(24, 6000);
    end
    home.read_latency = 4;
    home.read_spread = 0;
    home.write_back_latency = 3;
    home.write_back_spread = 0;
    $display("fill case B: five lines of one set at random, every write-back with the vectors collected for its fetch");
  endtask

  // CASE C, NO LIVELOCK: seven lines of one set with ON set take messages at
  // random, one every two cycles on average, and then nothing. Seven lines
  // hold more than the six coalescing entries, so messages can wait at ing.
  // When the last message is offered, Q still wait at ing. Every line needs
  // at most one fetch for what it holds in the unit, and a waiting message at
  // most one more, while at most four fetches of the set are open. A fetch of
  // the set takes at most its own and its victim's round trip, the longer of
  // which is T, and about 30 cycles in the block, and in the worst case they
  // follow one another, since no victim is taken while a CompAck of the set
  // waits. So every message must be taken, and the last REQ flit sent, within
  // (11 + Q) * (T + 30) cycles of the last offer.
  task automatic case_no_livelock();
    int trips [8][2] = '{'{60, 0}, '{60, 0}, '{60, 0}, '{60, 0}, '{60, 0}, '{60, 0}, '{3, 9}, '{3, 9}};
    int saved_margin = board.fill_margin;
    board.fill_margin = 0;
    foreach (trips[variant]) begin
      addr_t lines [7];
      int slot = 0;
      int longest = trips[variant][0] + trips[variant][1];
      int bound;
      longint last_offer;
      longint last_request;
      int unsigned requests;
      string name = $sformatf("case C, round trips of %0d to %0d cycles", trips[variant][0], longest);

      settle();
      home.read_latency = trips[variant][0];
      home.read_spread = trips[variant][1];
      home.write_back_latency = trips[variant][0];
      home.write_back_spread = trips[variant][1];
      foreach (lines[index]) begin
        lines[index] = home.new_line(SET_W'(30 + variant), 1'(variant), 1, 0);
      end
      for (int index = 0; index < 120; index++) begin
        slot += $urandom_range(3, 1);
        send(lines[$urandom_range(6)], any_vector(), slot);
      end
      cycles(slot);
      last_offer = cycle;
      bound = (11 + ingress_queue.size()) * (longest + 30);
      requests = home.request_flits;
      last_request = cycle;
      while (cycle < last_offer + bound + 100) begin
        @(posedge clk);
        if (ingress_queue.size() == 0 && home.idle() && board.open_work() == 0 && cycle - home.last_unit_flit_at >= 24) begin
          break;
        end
        if (home.request_flits != requests) begin
          requests = home.request_flits;
          last_request = cycle;
        end
        if (cycle > last_offer + bound && (ingress_queue.size() > 0 || last_request > last_offer + bound)) begin
          fail($sformatf("%s: livelock, %0d cycles after the last offer %0d messages still wait at ing and the last REQ flit left in cycle %0d, beyond the bound of %0d cycles",
                         name, cycle - last_offer, ingress_queue.size(), last_request, bound));
          return;
        end
      end
      settle(24, 6000);
      foreach (lines[index]) begin
        home.guest(lines[index], GUEST_READ);
      end
      settle();
      foreach (lines[index]) begin
        if (board.has_pending(lines[index])) begin
          fail($sformatf("%s: line %012h is given back without every vector taken for it", name, lines[index]));
          return;
        end
      end
    end
    home.read_latency = 4;
    home.read_spread = 0;
    home.write_back_latency = 3;
    home.write_back_spread = 0;
    board.fill_margin = saved_margin;
    $display("fill case C: seven lines of one set take every message and go quiet within (11 + Q) * (T + 30) cycles of the last offer");
  endtask

  task automatic run_fill_vectors();
    string only = "";
    void'($value$plusargs("case=%s", only));
    setup();
    home.keep_log = 1;
    check_fetch_depth();
    board.fill_margin = FETCH_DEPTH;
    if (only == "" || only == "A") case_stash_collected();
    if (only == "" || only == "B") case_write_back_collected();
    if (only == "" || only == "C") case_no_livelock();
    home.keep_log = 0;
    finish_run();
  endtask

  // SERVICE ORDER UNDER STEADY LOAD
  // Messages for new lines are offered whenever ing takes one, so the tables
  // stay full and one narrow port decides the order in which the waiting
  // requests of one kind are served. Round robin from the entry after the last
  // one served lets each other entry of the table go at most once ahead of a
  // waiting request.

  // Lines spread over every set of both banks, at most four a set below 512 lines, so none is evicted
  task automatic offer_new_lines(int count, logic on, ref addr_t lines [$]);
    lines.delete();
    for (int index = 0; index < count; index++) begin
      addr_t addr = home.new_line(SET_W'(index >> 1), 1'(index), on, 0);
      lines.push_back(addr);
      send(addr, any_vector());
    end
  endtask

  function automatic int events_between(log_kind_t kind, longint first, longint last);
    int count = 0;
    foreach (home.line_log[index]) begin
      if (home.line_log[index].kind == kind && home.line_log[index].at > first && home.line_log[index].at < last) begin
        count++;
      end
    end
    return count;
  endfunction

  // COMPACK: one RSP-out credit, returned 1 to 4 cycles after the flit that
  // spent it, and installs of new lines. A fill's CompAck is queued at its tag
  // write, which follows the second CompData beat after at most the three
  // older fills of the fill buffer, since no fill waits for a victim here. In
  // that time no other fetch entry can send two CompAcks, and while the
  // CompAck waits each other entry sends at most one. So at most
  // 2 * (40 - 1) CompAcks leave between a line's second CompData beat and its
  // own CompAck.
  task automatic case_comp_ack_order();
    addr_t lines [$];
    int bound = 2 * (FETCH_TABLE_ENTRIES - 1);
    int worst = 0;
    int unsigned write_backs_start;

    flush();
    home.line_log.delete();
    write_backs_start = home.write_back_requests;
    home.set_tx_limit(CH_RSP_OUT, 1);
    home.return_spread[CH_RSP_OUT] = 3;
    offer_new_lines(300, 1, lines);
    settle(24, 8000);
    home.set_tx_limit(CH_RSP_OUT, 8);
    home.return_spread[CH_RSP_OUT] = 0;
    if (home.write_back_requests != write_backs_start) begin
      fail("bench setup: a line is evicted in the CompAck case");
      return;
    end
    foreach (lines[index]) begin
      longint data_at = home.first_event(lines[index], LOG_COMP_DATA);
      longint ack_at = home.first_event(lines[index], LOG_COMP_ACK);
      int overtaken = events_between(LOG_COMP_ACK, data_at, ack_at);
      if (overtaken > bound) begin
        fail($sformatf("CompAck order: the CompAck of line %012h leaves %0d cycles after its CompData, behind %0d other CompAcks, more than the %0d that round robin over %0d fetch entries allows",
                       lines[index], ack_at - data_at, overtaken, bound, FETCH_TABLE_ENTRIES));
        return;
      end
      worst = overtaken > worst ? overtaken : worst;
    end
    $display("order case: with one RSP-out credit a CompAck waits behind at most %0d others (bound %0d)", worst, bound);
  endtask

  // NOTIFICATIONS: ntf_ready high in 30 to 60% of cycles and never low for
  // more than 64 in a row, and stashes of new lines. A stash's notification is
  // owed from its fill write, before its WriteBackFull. At most one
  // notification is already on ntf_valid, which is never withdrawn, and each
  // other copy-back entry is offered at most once while it waits, so at most
  // 40 notifications are accepted between a stash's WriteBackFull and its own.
  task automatic case_notification_order();
    addr_t lines [$];
    int bound = COPY_BACK_TABLE_ENTRIES;
    int worst = 0;

    flush();
    home.line_log.delete();
    ntf_log.delete();
    ntf_ready_varies = 1;
    offer_new_lines(300, 0, lines);
    settle(24, 8000);
    ntf_ready_varies = 0;
    foreach (lines[index]) begin
      longint request_at = home.first_event(lines[index], LOG_WRITE_BACK_FULL);
      longint notice_at;
      int overtaken = 0;
      void'(notices_for(home.memory[lines[index]], notice_at));
      foreach (ntf_log[position]) begin
        if (ntf_log[position].at > request_at && ntf_log[position].at < notice_at) begin
          overtaken++;
        end
      end
      if (overtaken > bound) begin
        fail($sformatf("notification order: the notification of the stash of line %012h is accepted %0d cycles after its WriteBackFull, behind %0d others, more than the %0d that round robin over %0d copy-back entries allows",
                       lines[index], notice_at - request_at, overtaken, bound, COPY_BACK_TABLE_ENTRIES));
        return;
      end
      worst = overtaken > worst ? overtaken : worst;
    end
    $display("order case: with ntf_ready at 30 to 60%% a notification waits behind at most %0d others (bound %0d)", worst, bound);
  endtask

  // READUNIQUE: one REQ credit, returned 2 cycles after the flit that spent
  // it, so a REQ flit leaves at most every 3 cycles, and installs of new lines,
  // so REQ carries only ReadUnique. Ahead of a message that ing takes are at
  // most 40 fetches and 8 misses (five coalescing entries and three queued
  // messages), and once it has its fetch entry each of the other 39 goes at
  // most once more. With its own that is 88 ReadUnique of 3 cycles each. Each
  // of the 9 misses up to this one may also wait up to 20 cycles for a
  // CompAck to free a fetch entry (4-cycle round trip, second beat, fill write
  // and CompAck).
  localparam int REQ_CREDIT_LOOP = 3;

  task automatic case_read_unique_order();
    addr_t lines [$];
    int bound = FETCH_DEPTH + REQ_CREDIT_LOOP * (2 * FETCH_TABLE_ENTRIES + 8) + 20 * 9;
    int worst = 0;

    flush();
    home.line_log.delete();
    taken_at.delete();
    home.set_tx_limit(CH_REQ, 1);
    home.return_delay[CH_REQ] = 2;
    offer_new_lines(300, 1, lines);
    settle(24, 8000);
    home.set_tx_limit(CH_REQ, 8);
    home.return_delay[CH_REQ] = 1;
    foreach (lines[index]) begin
      longint sent_at = home.first_event(lines[index], LOG_READ_UNIQUE);
      if (sent_at - taken_at[lines[index]] > bound) begin
        fail($sformatf("ReadUnique order: the ReadUnique of line %012h leaves %0d cycles after ing took its message, more than the %0d that one REQ credit and round robin over %0d fetch entries allow",
                       lines[index], sent_at - taken_at[lines[index]], bound, FETCH_TABLE_ENTRIES));
        return;
      end
      worst = sent_at - taken_at[lines[index]] > worst ? int'(sent_at - taken_at[lines[index]]) : worst;
    end
    $display("order case: with one REQ credit a ReadUnique leaves at most %0d cycles after its message (bound %0d)", worst, bound);
  endtask

  // READUNIQUE IN ONE BANK: one REQ credit as above, and stashes of new lines
  // of bank 0, the sets in turn, whose ReadUnique the home answers after the
  // long round trip T. Each line needs REQ twice, so the fetch table stays
  // full and misses wait for its entries, which they take in the order in
  // which they first waited. Until a message's ReadUnique leaves, REQ sends
  // at most the 88 ReadUnique counted above and one WriteBackFull beside each
  // and one more, 3 cycles each. REQ idles only while every open fetch has
  // sent its ReadUnique, and each such stretch ends within T + 40 cycles,
  // when an entry frees and the next of the 9 misses up to this one takes it.
  task automatic case_read_unique_one_bank();
    addr_t lines [$];
    int count = 1200;
    int bound = FETCH_DEPTH + REQ_CREDIT_LOOP * (2 * (2 * FETCH_TABLE_ENTRIES + 8) + 1) + 9 * (LONG_TRIP_CYCLES + 40);
    int worst = 0;
    addr_t worst_line;

    flush();
    home.line_log.delete();
    taken_at.delete();
    home.set_tx_limit(CH_REQ, 1);
    home.return_delay[CH_REQ] = 2;
    home.read_latency = LONG_TRIP_CYCLES;
    for (int index = 0; index < count; index++) begin
      addr_t addr = home.new_line(SET_W'(index), 1'b0, 1'b0, 1'b0);
      lines.push_back(addr);
      send(addr, any_vector());
    end
    settle(24, 40 * count);
    home.set_tx_limit(CH_REQ, 8);
    home.return_delay[CH_REQ] = 1;
    home.read_latency = 4;
    foreach (lines[index]) begin
      longint sent_at = home.first_event(lines[index], LOG_READ_UNIQUE);
      if (sent_at < 0 || !taken_at.exists(lines[index])) begin
        fail($sformatf("bench setup: line %012h has no ReadUnique or was never taken in the one-bank ReadUnique case", lines[index]));
        return;
      end
      if (sent_at - taken_at[lines[index]] > worst) begin
        worst = int'(sent_at - taken_at[lines[index]]);
        worst_line = lines[index];
      end
    end
    if (worst > bound) begin
      fail($sformatf("ReadUnique order in one bank: the ReadUnique of line %012h leaves %0d cycles after ing took its message, more than the %0d that one REQ credit, %0d-cycle round trips and waiting misses served in turn allow",
                     worst_line, worst, bound, LONG_TRIP_CYCLES));
      return;
    end
    $display("order case: with one REQ credit and stashes of new lines of one bank a ReadUnique leaves at most %0d cycles after its message (bound %0d)", worst, bound);
  endtask

  // WRITEBACKFULL: one REQ credit, returned 2 cycles after the flit that
  // spent it, and stashes of new lines, so REQ carries ReadUnique and
  // WriteBackFull in turn. A stash's WriteBackFull waits from its fill write,
  // which comes before the CompAck of the line's fetch, and each other
  // copy-back entry goes at most once meanwhile. So at most 40 - 1
  // WriteBackFull leave between a line's CompAck and its own. REQ alternates
  // while it waits, so at most one ReadUnique more than those leaves in that
  // time. In the second pass the home holds CompData until all 40 fetch
  // entries are open and then answers them together, so that the copy-back
  // table fills with waiting stashes and the bound is reached.
  task automatic case_write_back_full_order();
    int bound = COPY_BACK_TABLE_ENTRIES - 1;

    for (int pass = 0; pass < 2; pass++) begin
      bit bursts = pass == 1;
      string load = bursts ? "one REQ credit and CompData in bursts" : "one REQ credit";
      addr_t lines [$];
      int worst = 0;
      int longest = 0;
      int unsigned write_backs_start;

      flush();
      home.line_log.delete();
      write_backs_start = home.write_back_requests;
      home.set_tx_limit(CH_REQ, 1);
      home.return_delay[CH_REQ] = 2;
      offer_new_lines(300, 0, lines);
      while (bursts && ingress_queue.size() > 0) begin
        home.hold_reads = 1;
        while (home.fetches_open() < FETCH_TABLE_ENTRIES && ingress_queue.size() > 0) begin
          @(posedge clk);
        end
        home.hold_reads = 0;
        while (home.fetch_queue.size() > 0) begin
          @(posedge clk);
        end
      end
      settle(24, 8000);
      home.set_tx_limit(CH_REQ, 8);
      home.return_delay[CH_REQ] = 1;
      if (home.write_back_requests != write_backs_start) begin
        fail("bench setup: a line is evicted in the WriteBackFull case");
        return;
      end

      foreach (lines[index]) begin
        longint ack_at = home.first_event(lines[index], LOG_COMP_ACK);
        longint request_at = home.first_event(lines[index], LOG_WRITE_BACK_FULL);
        int overtaken;
        int reads;
        if (ack_at < 0 || request_at < 0) begin
          fail($sformatf("bench setup: line %012h has no CompAck or no WriteBackFull in the WriteBackFull case", lines[index]));
          return;
        end
        overtaken = events_between(LOG_WRITE_BACK_FULL, ack_at, request_at);
        reads = events_between(LOG_READ_UNIQUE, ack_at, request_at);
        if (overtaken > bound) begin
          fail($sformatf("WriteBackFull order: the stash of line %012h sends its WriteBackFull %0d cycles after the CompAck of its fetch, behind %0d other WriteBackFull, more than the %0d that round robin over %0d copy-back entries allows",
                         lines[index], request_at - ack_at, overtaken, bound, COPY_BACK_TABLE_ENTRIES));
          return;
        end
        if (reads > overtaken + 1) begin
          fail($sformatf("REQ alternation: %0d ReadUnique and %0d WriteBackFull leave between the CompAck of line %012h and its stash's WriteBackFull, but REQ must serve the two kinds in turn while the WriteBackFull waits",
                         reads, overtaken, lines[index]));
          return;
        end
        worst = overtaken > worst ? overtaken : worst;
        longest = request_at - ack_at > longest ? int'(request_at - ack_at) : longest;
      end
      $display("order case: with %s a stash's WriteBackFull waits behind at most %0d others (bound %0d) and at most %0d cycles after its CompAck",
               load, worst, bound, longest);
    end
  endtask

  // WRITE-BACK AHEAD OF STASHES: two DAT-out credits, both spent on a snoop's
  // data and withheld by the mesh stop. Six stash lines fetched 40 cycles apart
  // become ready, then a miss in a full set writes back a held line, and
  // 60 + d cycles after its CompDBIDResp the credits come back one a cycle.
  // Ahead of the write-back's data can be at most the two lines already read
  // into the copy-back register stage and the staging register, one candidate
  // register in each bank, and the other bank's next candidate, since reads
  // alternate: five stashes. The stash lines are all in the write-back's
  // bank, or alternate between the banks.
  task automatic case_write_back_candidate();
    for (int variant = 0; variant < 8; variant++) begin
      logic bank = 1'(variant >> 2);
      bit alternate = variant[0];
      int delay = 60 + variant[1];
      addr_t snooped = home.new_line(6'd40, bank, 1, 0);
      addr_t full [$];
      addr_t stashed [$];
      addr_t missed;
      addr_t victim;
      longint ready_at;
      longint data_at;
      int ahead = 0;

      flush();
      home.line_log.delete();
      for (int way = 0; way < WAYS; way++) begin
        full.push_back(home.new_line(6'd41, bank, 1, 0));
        install(full[way]);
      end
      install(snooped);
      home.withhold[CH_DAT_OUT] = 1;
      home.guest(snooped, GUEST_READ);
      wait_event(snooped, LOG_SNOOP_DATA);
      for (int index = 0; index < 6; index++) begin
        stashed.push_back(home.new_line(SET_W'(index + 42), alternate ? 1'(index) ^ bank : bank, 0, 0));
        send(stashed[index], any_vector(), 40 * index);
      end
      foreach (stashed[index]) begin
        wait_event(stashed[index], LOG_COMP_DBID_RESP, 400);
      end
      cycles(20);
      missed = home.new_line(6'd41, bank, 1, 0);
      send(missed, any_vector());
      wait_event(full[0], LOG_COMP_DBID_RESP);
      victim = full[0];
      ready_at = home.first_event(victim, LOG_COMP_DBID_RESP);
      cycles(delay);
      home.withhold[CH_DAT_OUT] = 0;
      settle();
      data_at = home.first_event(victim, LOG_COPY_BACK);
      foreach (stashed[index]) begin
        if (home.first_event(stashed[index], LOG_COPY_BACK) < data_at) begin
          ahead++;
        end
      end
      if (ahead > 5) begin
        fail($sformatf("copy-back candidate: the write-back of line %012h, ready in cycle %0d, leaves behind %0d stashes of %0d, more than the 5 that a candidate register loaded write-backs first allows",
                       victim, ready_at, ahead, stashed.size()));
        return;
      end
      if (alternate) begin
        $display("order case: write-back data behind %0d stashes, stash lines in both banks, credits back %0d cycles after it was ready",
                 ahead, delay);
      end else begin
        $display("order case: write-back data behind %0d stashes, stash lines in its bank, credits back %0d cycles after it was ready",
                 ahead, delay);
      end
    end
  endtask

  // SNOOPS UNDER LOAD, RSP OUT: one RSP-out credit, returned 1 to 4 cycles
  // after the flit that spent it, and installs of new lines, so CompAcks
  // queue. The home snoops held lines, lines whose ReadUnique waits for data
  // and lines whose message still waits at ing, one snoop at a time. SNP and
  // RSP out are registered at the port, so the unit sees a snoop in cycle 1
  // and a CompAck that it sent then may leave in cycle 1 with the only credit.
  // That credit is granted again by cycle 5, and the snoop starts in cycle 6,
  // five cycles later than an uncontended one. A fill write in its bank, from
  // row read to write, may hold it two more cycles, since no merge, snoop
  // read or stash competes with the fill here. The first response flit must
  // therefore leave within 4 + 7 cycles without data and 5 + 7 with data, and
  // no CompAck may leave from cycle 2 until it has.
  localparam int SNOOP_CREDIT_WAIT = 5;
  localparam int SNOOP_FILL_WAIT = 2;

  task automatic case_snoop_response();
    addr_t lines [$];
    bit snooped [addr_t];
    int worst [2] = '{0, 0};
    int answers [2] = '{0, 0};
    int contended = 0;
    int unsigned write_backs_start;

    flush();
    home.line_log.delete();
    write_backs_start = home.write_back_requests;
    home.set_tx_limit(CH_RSP_OUT, 1);
    home.return_spread[CH_RSP_OUT] = 3;
    home.snoop_in_fetch = 1;
    offer_new_lines(300, 1, lines);
    while (ingress_queue.size() > 0) begin
      addr_t target;
      bit found = 0;
      int kind = $urandom_range(2);
      int first = $urandom_range(lines.size() - 1);

      cycles($urandom_range(8, 2));

      // The unit keeps its surplus credits until it has spent them, and with
      // two or more a CompAck may rightly leave ahead of a snoop, so snoops
      // wait until the mesh has taken the surplus back.
      if (home.tx_owed[CH_RSP_OUT] < 0 || home.snoop_by_txn.size() > 0 || home.guest_queue.size() > 0) begin
        continue;
      end
      if (kind == 0 && home.fetch_queue.size() > 0) begin
        target = home.fetch_queue[$urandom_range(home.fetch_queue.size() - 1)].addr;
        found = 1;
      end else if (kind == 1) begin
        for (int step = 0; step < lines.size() && !found; step++) begin
          target = lines[(first + step) % lines.size()];
          found = !snooped.exists(target) && home.first_event(target, LOG_COMP_ACK) >= 0;
        end
      end else if (kind == 2 && ingress_queue.size() > 0) begin
        target = ingress_queue[$urandom_range(ingress_queue.size() - 1)].data[ING_ADDR_LSB +: LINE_ADDR_W];
        found = 1;
      end
      if (found && !snooped.exists(target)) begin
        snooped[target] = 1;
        home.guest(target, GUEST_READ);
      end
    end
    settle(24, 8000);
    home.snoop_in_fetch = 0;
    home.set_tx_limit(CH_RSP_OUT, 8);
    home.return_spread[CH_RSP_OUT] = 0;
    if (home.write_back_requests != write_backs_start) begin
      fail("bench setup: a line is evicted in the snoop case");
      return;
    end

    foreach (home.line_log[index]) begin
      log_entry_t snoop = home.line_log[index];
      longint answered_at = -1;
      bit with_data;
      int bound;
      int latency;

      if (snoop.kind != LOG_SNOOP) begin
        continue;
      end
      for (int later = index + 1; later < home.line_log.size() && answered_at < 0; later++) begin
        if (home.line_log[later].addr == snoop.addr &&
            (home.line_log[later].kind == LOG_SNOOP_RESP || home.line_log[later].kind == LOG_SNOOP_DATA)) begin
          answered_at = home.line_log[later].at;
          with_data = home.line_log[later].kind == LOG_SNOOP_DATA;
        end
      end
      if (answered_at < 0) begin
        fail($sformatf("snoop order: the snoop of line %012h in cycle %0d is never answered", snoop.addr, snoop.at));
        return;
      end
      latency = int'(answered_at - snoop.at);
      bound = (with_data ? 5 : 4) + SNOOP_CREDIT_WAIT + SNOOP_FILL_WAIT;
      if (latency > bound) begin
        fail($sformatf("snoop order: the snoop of line %012h is answered %0d cycles after it is at the port, more than the %0d that one RSP-out credit kept for it allows",
                       snoop.addr, latency, bound));
        return;
      end
      foreach (home.line_log[other]) begin
        if (home.line_log[other].kind == LOG_COMP_ACK && home.line_log[other].at >= snoop.at + 2 &&
            home.line_log[other].at <= answered_at) begin
          fail($sformatf("snoop order: a CompAck leaves in cycle %0d of the snoop of line %012h, answered in cycle %0d, with the RSP-out credit kept for the snoop",
                         home.line_log[other].at - snoop.at, snoop.addr, latency));
          return;
        end
      end
      answers[with_data]++;
      worst[with_data] = latency > worst[with_data] ? latency : worst[with_data];
      if (latency > (with_data ? 5 : 4)) begin
        contended++;
      end
    end
    if (answers[0] == 0 || answers[1] == 0) begin
      fail($sformatf("bench setup: %0d snoops answered without data and %0d with data in the snoop case", answers[0], answers[1]));
      return;
    end
    $display("order case: with one RSP-out credit %0d snoops answered with SnpResp within %0d cycles (bound %0d) and %0d with data within %0d (bound %0d), %0d of them contended",
             answers[0], worst[0], 4 + SNOOP_CREDIT_WAIT + SNOOP_FILL_WAIT, answers[1], worst[1],
             5 + SNOOP_CREDIT_WAIT + SNOOP_FILL_WAIT, contended);
  endtask

  // SNOOPS UNDER LOAD, NOTIFICATIONS: ntf_ready high in 30 to 60% of cycles
  // and never low for more than 64 in a row, and stashes of new lines. When
  // at least three notifications are owed, the home snoops the owed line that
  // round robin over stash indices would offer last, and holds back its
  // CompDBIDResp until the answer. That notification must be accepted before
  // the snoop data, and once the snoop has started it must be the next one
  // offered, after any notification already on ntf_valid. An uncontended
  // snoop has it on ntf_valid in cycle 3. Here a snoop can wait to start for
  // a copy-back between its two beats and then for a fill write in its bank,
  // from row read to write, so it starts at most 3 cycles late, and no other
  // notification may be first offered from cycle 6 until the owed one is.
  // A stash fill that waits for a copy-back entry is not counted, because no
  // copy-back starts its data while a snoop waits, so that wait could not end.
  localparam int SNOOP_START_WAIT = 3;

  typedef logic [CORE_W+VECTOR_W-1:0] target_t;

  function automatic target_t target_of(line_t line);
    return {line[NDST_LSB +: CORE_W], line[NV_LSB +: VECTOR_W]};
  endfunction

  task automatic case_snoop_notification();
    addr_t lines [$];
    addr_t line_of [target_t];
    bit acknowledged [addr_t];
    bit responded [addr_t];
    bit notified [addr_t];
    int stash_index [addr_t];
    addr_t snooped [$];
    int waiting [addr_t];                  // other notifications owed when the line is snooped
    addr_t holding [$];
    int log_seen = 0;
    int ntf_seen = 0;
    int slot_start = 3 + SNOOP_START_WAIT;
    int owed = 0;
    int worst = 0;
    int latest = -1;
    int overtaken = 0;

    flush();
    home.line_log.delete();
    ntf_log.delete();
    ntf_ready_varies = 1;
    offer_new_lines(300, 0, lines);
    foreach (lines[index]) begin
      line_of[target_of(home.memory[lines[index]])] = lines[index];
    end
    while (ingress_queue.size() > 0 || holding.size() > 0) begin
      addr_t pending [$];
      addr_t target;
      int last = -1;
      int farthest = -1;

      cycles($urandom_range(6, 2));

      // owed notifications as seen at the ports
      for (; log_seen < home.line_log.size(); log_seen++) begin
        if (home.line_log[log_seen].kind == LOG_COMP_ACK) begin
          acknowledged[home.line_log[log_seen].addr] = 1;
        end
        if (home.line_log[log_seen].kind == LOG_COMP_DBID_RESP) begin
          responded[home.line_log[log_seen].addr] = 1;
        end
      end
      for (; ntf_seen < ntf_log.size(); ntf_seen++) begin
        notified[line_of[{ntf_log[ntf_seen].core, ntf_log[ntf_seen].nv}]] = 1;
      end
      foreach (home.write_back_by_txn[txn]) begin
        stash_index[home.write_back_by_txn[txn].addr] = txn_entry(txn);
      end
      for (int index = holding.size() - 1; index >= 0; index--) begin
        if (home.first_event(holding[index], LOG_SNOOP_DATA) >= 0 || home.first_event(holding[index], LOG_SNOOP_RESP) >= 0) begin
          home.write_back_held.delete(holding[index]);
          holding.delete(index);
        end
      end
      if (home.snoop_by_txn.size() > 0 || home.guest_queue.size() > 0 || ingress_queue.size() == 0) begin
        continue;
      end
      foreach (acknowledged[addr]) begin
        if (!notified.exists(addr)) begin
          pending.push_back(addr);
        end
      end
      if (pending.size() < 3) begin
        continue;
      end

      // the last one in round robin after the notification last offered
      if (ntf_log.size() > 0 && stash_index.exists(line_of[{ntf_log[$].core, ntf_log[$].nv}])) begin
        last = stash_index[line_of[{ntf_log[$].core, ntf_log[$].nv}]];
      end
      foreach (pending[index]) begin
        int distance;
        if (responded.exists(pending[index]) || waiting.exists(pending[index]) || !stash_index.exists(pending[index])) begin
          continue;
        end
        distance = (stash_index[pending[index]] - last - 1 + 2 * COPY_BACK_TABLE_ENTRIES) % COPY_BACK_TABLE_ENTRIES;
        if (distance > farthest) begin
          farthest = distance;
          target = pending[index];
        end
      end
      if (farthest < 0) begin
        continue;
      end
      snooped.push_back(target);
      waiting[target] = pending.size() - 1;
      holding.push_back(target);
      home.write_back_held[target] = 1;
      home.guest(target, GUEST_READ);
    end
    settle(24, 8000);
    ntf_ready_varies = 0;

    foreach (snooped[order]) begin
      addr_t addr = snooped[order];
      longint snoop_at = home.first_event(addr, LOG_SNOOP);
      longint data_at = home.first_event(addr, LOG_SNOOP_DATA);
      int position = -1;
      int ahead = 0;

      foreach (ntf_log[index]) begin
        if (line_of[{ntf_log[index].core, ntf_log[index].nv}] == addr) begin
          position = index;
        end
      end
      if (position < 0 || ntf_log[position].at < snoop_at) begin
        continue;
      end
      if (data_at < 0 || data_at <= ntf_log[position].at) begin
        fail($sformatf("notification slot: the snoop of line %012h in cycle %0d is answered with data in cycle %0d, before its owed notification is accepted in cycle %0d",
                       addr, snoop_at, data_at, ntf_log[position].at));
        return;
      end
      foreach (ntf_log[index]) begin
        if (index == position || ntf_log[index].at < snoop_at || ntf_log[index].offered >= ntf_log[position].offered) begin
          continue;
        end
        if (ntf_log[index].offered >= snoop_at + slot_start) begin
          fail($sformatf("notification slot: the snoop of line %012h in cycle %0d owes a notification, but one for core %0d is first offered in snoop cycle %0d, ahead of the owed one in cycle %0d",
                         addr, snoop_at, ntf_log[index].core, ntf_log[index].offered - snoop_at, ntf_log[position].offered - snoop_at));
          return;
        end
        latest = int'(ntf_log[index].offered - snoop_at) > latest ? int'(ntf_log[index].offered - snoop_at) : latest;
        ahead++;
      end
      owed++;
      worst = ahead > worst ? ahead : worst;
      overtaken = waiting[addr] - ahead > overtaken ? waiting[addr] - ahead : overtaken;
    end
    if (owed == 0) begin
      fail("bench setup: no snoop finds its stash's notification owed in the snoop case");
      return;
    end
    $display("order case: with ntf_ready at 30 to 60%% %0d of %0d snoops owe their stash's notification, which follows at most %0d others, the last first offered in snoop cycle %0d (bound %0d), and goes ahead of up to %0d owed before it",
             owed, snooped.size(), worst, latest, slot_start - 1, overtaken);
  endtask

  task automatic run_service_order();
    string only = "";
    void'($value$plusargs("case=%s", only));
    home.tx_credit_limit[CH_DAT_OUT] = 2;
    setup();
    home.keep_log = 1;
    if (only == "" || only == "candidate") case_write_back_candidate();
    home.set_tx_limit(CH_DAT_OUT, 8);
    if (only == "" || only == "comp_ack") case_comp_ack_order();
    if (only == "" || only == "notification") case_notification_order();
    if (only == "" || only == "read_unique") case_read_unique_order();
    if (only == "" || only == "read_unique_bank") case_read_unique_one_bank();
    if (only == "" || only == "write_back_full") case_write_back_full_order();
    if (only == "" || only == "snoop") case_snoop_response();
    if (only == "" || only == "snoop") case_snoop_notification();
    home.keep_log = 0;
    finish_run();
  endtask

  // RUNS
  initial begin
    board = new();
    home = new(board);
    axi = new();
    void'($value$plusargs("test=%s", test_name));
    board.trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload": run_workload();
      "snoop": run_snoop();
      "ordering": run_ordering();
      "reset": run_reset();
      "registers": run_registers();
      "sensor": run_sensor();
      "limits": run_limits();
      "replacement": run_replacement();
      "model_cases": run_model_cases();
      "way_states": run_way_states();
      "fill_vectors": run_fill_vectors();
      "service_order": run_service_order();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  end

endmodule
