// Directed cases of releases 1.3 and 1.5 for rou_top: merge drain, repeats, head timeouts, malformed units and ERROR_HOLD
`include "rou_config.vh"

module rou_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rou_ref_pkg::*;

  localparam int FLOWS_PER_SLICE = `ROU_FLOWS_PER_SLICE;

  // Register map
  localparam bit [15:0] REG_CTRL = 16'h0000;
  localparam bit [15:0] REG_HEAD_TIMEOUT = 16'h0004;
  localparam bit [15:0] REG_CONFIG = 16'h000C;
  localparam bit [15:0] REG_ERR_FREE = 16'h0010;
  localparam bit [15:0] REG_LAST_ERROR = 16'h0024;
  localparam bit [15:0] REG_ERR_STATUS = 16'h0028;
  localparam bit [15:0] REG_PARENTS_IN_USE = 16'h0030;
  localparam bit [15:0] REG_COMPLETION_COUNT = 16'h0044;

  localparam int CORE_RESET_CYCLES = 8;
  localparam real CFG_RESET_NS = 40.0;
  localparam int LIVE_DELAY = 24;
  localparam int CFG_LIMIT = 120;
  localparam int TIMEOUT_PERIOD = 16;
  localparam longint WATCHDOG_CYCLES = 250000;

  typedef struct {
    bit [63:0] word;
    longint not_before;
    int id;
  } item_t;

  // Ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic disp_valid;
  wire disp_ready;
  logic [143:0] disp_data;
  wire disp_tag_valid;
  wire [9:0] disp_tag;
  logic [7:0] cmp_valid;
  wire [7:0] cmp_ready;
  logic [63:0] cmp_data [8];
  wire rel_valid;
  logic rel_ready;
  wire [255:0] rel_data;
  wire [21:0] rel_info;
  logic cfg_req;
  wire cfg_ack;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  rou_top dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_data      (disp_data),
    .disp_tag_valid (disp_tag_valid),
    .disp_tag       (disp_tag),
    .cmp0_valid     (cmp_valid[0]),
    .cmp1_valid     (cmp_valid[1]),
    .cmp2_valid     (cmp_valid[2]),
    .cmp3_valid     (cmp_valid[3]),
    .cmp4_valid     (cmp_valid[4]),
    .cmp5_valid     (cmp_valid[5]),
    .cmp6_valid     (cmp_valid[6]),
    .cmp7_valid     (cmp_valid[7]),
    .cmp0_ready     (cmp_ready[0]),
    .cmp1_ready     (cmp_ready[1]),
    .cmp2_ready     (cmp_ready[2]),
    .cmp3_ready     (cmp_ready[3]),
    .cmp4_ready     (cmp_ready[4]),
    .cmp5_ready     (cmp_ready[5]),
    .cmp6_ready     (cmp_ready[6]),
    .cmp7_ready     (cmp_ready[7]),
    .cmp0_data      (cmp_data[0]),
    .cmp1_data      (cmp_data[1]),
    .cmp2_data      (cmp_data[2]),
    .cmp3_data      (cmp_data[3]),
    .cmp4_data      (cmp_data[4]),
    .cmp5_data      (cmp_data[5]),
    .cmp6_data      (cmp_data[6]),
    .cmp7_data      (cmp_data[7]),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .rel_info       (rel_info),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  real period_ns = 1.111;
  real cfg_period_ns = 10.0;
  int seed = 1;
  string test_name = "all";

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    cfg_clk = 1'b0;
    #(0.35 + ((phase_seed * 7919) % 9000) / 1000.0);
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  rou_ref_model model;

  // Bench state
  longint cycle;
  longint live_from;
  bit judged;
  bit cfg_judged;
  int assertion_failures;
  int next_serial;
  int next_item;
  event edge_done;

  // Dispatch
  bit [143:0] dispatch_queue [$];
  bit disp_pending;
  bit [143:0] disp_word;
  bit auto_units [int];
  int unit_port;
  int unit_delay;
  int hold_tag;
  int held_on_tag;

  // Completion ports
  item_t port_queue [8][$];
  bit presenting [8];
  item_t presented [8];
  longint accept_edge [int];

  // Per-parent results
  longint tag_edge [int];
  longint release_edge [int];
  bit [21:0] release_info [int];

  // Register port and the error counters as the bench expects them
  longint last_ack_cycle;
  int expected_errors [1:6];

  rou_port_assertions u_assertions (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .judged         (judged),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_tag_valid (disp_tag_valid),
    .cmp_ready      (cmp_ready),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .rel_info       (rel_info),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .cfg_judged     (cfg_judged),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .failures       (assertion_failures)
  );

  function automatic void note(string text);
    model.note(text);
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'($urandom_range(limit - 1, 0));
  endfunction

  function automatic int flow_in(int slice, int index);
    return (index << 2) | slice;
  endfunction

  // Stimulus words

  function automatic bit [143:0] dispatch_word(int order_flow, int count);
    bit [13:0] flow_id;
    next_serial++;
    flow_id = model.flow_id_for(order_flow, 14'($urandom));
    return {2'(count - 1), flow_id, $urandom, $urandom, $urandom, 32'(next_serial)};
  endfunction

  function automatic bit [63:0] unit_word(int serial, int unit, bit [3:0] status, bit [13:0] length);
    rou_parent parent;
    parent = model.parents[serial];
    // The handle's top bit follows bit 17, so that a dropped word's handle never equals its good copy's
    return {status[3], 3'($urandom), 26'(serial), 2'(unit), length, status, 2'(parent.count - 1), 2'(unit), 10'(parent.tag)};
  endfunction

  // A zero unit length with bit 17 clear. The handle's top bit is set, so that it differs from a good copy's.
  function automatic bit [63:0] zero_word(int serial, int unit, bit [3:0] status);
    bit [63:0] word;
    word = unit_word(serial, unit, status, 14'd0);
    word[63] = 1'b1;
    return word;
  endfunction

  function automatic bit [63:0] free_word(int tag, bit [3:0] status);
    return {32'hF000_0000 | 32'(random_below(1 << 20)), 14'd100, status, 2'b01, 2'b00, 10'(tag)};
  endfunction

  function automatic int free_tag_in(int slice, int other);
    int tag;
    tag = (slice << 8) | random_below(256);
    while (model.tag_owner.exists(tag) || tag == other) begin
      tag = (slice << 8) | random_below(256);
    end
    return tag;
  endfunction

  function automatic int send(bit [63:0] word, int port, longint at);
    item_t item;
    next_item++;
    item.word = word;
    item.not_before = at;
    item.id = next_item;
    port_queue[port].push_back(item);
    return next_item;
  endfunction

  function automatic bit [31:0] last_error_value(int cause, int tag);
    return {1'b1, 16'h0, 3'(cause), 2'b00, 10'(tag)};
  endfunction

  // Every unit of a parent, on random ports or on unit_port, once its tag is back
  function automatic void send_all_units(int serial);
    rou_parent parent;
    parent = model.parents[serial];
    for (int unit = 0; unit < parent.count; unit++) begin
      bit [13:0] length;
      // A zero length is a malformed unit since release 1.5, so the background units never draw one
      length = 14'($urandom);
      if (length == 14'd0) begin
        length = 14'd1;
      end
      if (unit_port >= 0) begin
        void'(send(unit_word(serial, unit, 4'(random_below(8)), length), unit_port, cycle + unit_delay));
      end else begin
        void'(send(unit_word(serial, unit, 4'(random_below(8)), length), random_below(8), cycle + random_below(6)));
      end
    end
  endfunction

  // Port drivers and monitors

  always @(posedge core_clk) begin
    int serial;
    int port;
    if (judged) begin
      model.start_edge();

      // Dispatch and tag
      if (disp_pending && disp_ready === 1'b1) begin
        model.dispatch(disp_word, cycle);
        disp_pending = 0;
      end
      serial = model.tag_step(disp_tag_valid === 1'b1, disp_tag, cycle);
      if (serial >= 0) begin
        tag_edge[serial] = cycle;
        if (auto_units.exists(serial)) begin
          if (int'(disp_tag) == hold_tag) begin
            held_on_tag = serial;
            hold_tag = -1;
          end else begin
            send_all_units(serial);
          end
        end
      end

      // Completions
      for (port = 0; port < 8; port++) begin
        if (presenting[port] && cmp_ready[port] === 1'b1) begin
          void'(model.completion(port, presented[port].word, cycle));
          accept_edge[presented[port].id] = cycle;
          presenting[port] = 0;
        end
      end

      // Release
      if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
        if ($isunknown(rel_data) || $isunknown(rel_info)) begin
          note($sformatf("release at edge %0d carries unknown bits", cycle));
        end
        serial = int'(rel_data[31:0]);
        model.release_seen(rel_data, rel_info, cycle);
        release_edge[serial] = cycle;
        release_info[serial] = rel_info;
      end
      if ($isunknown({disp_ready, disp_tag_valid, cmp_ready, rel_valid})) begin
        note($sformatf("unknown control output at edge %0d", cycle));
      end
    end

    // Next inputs
    if (judged || (core_rst_n === 1'b1 && live_from > 0 && cycle >= live_from)) begin
      judged = 1;
      if (!disp_pending && dispatch_queue.size() > 0) begin
        disp_word = dispatch_queue.pop_front();
        disp_pending = 1;
      end
      disp_valid <= disp_pending;
      disp_data <= disp_word;
      for (port = 0; port < 8; port++) begin
        if (!presenting[port] && port_queue[port].size() > 0 && port_queue[port][0].not_before <= cycle) begin
          presented[port] = port_queue[port].pop_front();
          presenting[port] = 1;
        end
        cmp_valid[port] <= presenting[port];
        cmp_data[port] <= presented[port].word;
      end
    end
    cycle++;
    -> edge_done;
  end

  task automatic step(input int count);
    repeat (count) @(edge_done);
  endtask

  // Register write pulses and error events as the core-side registers see them, numbered by falling edge.
  // Both are sampled in the middle of the cycle, so equal numbers mean one core cycle, whose closing edge
  // performs the write and takes the error. Sign-off's mutant runs flatten the design, so with
  // ROU_EXTRA_PORTS_ONLY the bench sees only its ports, and a sweep's trial then accepts the outcome of any order.
  longint probe_edge;
  longint write_seen_at;
  bit [15:0] write_seen_address;
  bit [31:0] write_seen_data;
  longint error_seen_at [$];
  bit [3:0] error_seen_slices [$];

`ifndef ROU_EXTRA_PORTS_ONLY
  always @(negedge core_clk) begin
    probe_edge++;
    if (judged && dut.u_control.u_regs.access_write === 1'b1) begin
      write_seen_at = probe_edge;
      write_seen_address = dut.u_control.u_regs.access_address;
      write_seen_data = dut.u_control.u_regs.access_write_data;
    end
    if (judged && dut.u_control.u_regs.error_valid !== 4'd0) begin
      error_seen_at.push_back(probe_edge);
      error_seen_slices.push_back(dut.u_control.u_regs.error_valid);
    end
  end
`endif

  // Ports of slice 1 while reuse_watch is set: timed-out releases whose cause 5 event has not come out,
  // and whether their parent number was created and appended again before it did
  bit reuse_watch;
  bit reuse_waiting [256];
  bit reuse_created [256];
  bit reuse_appended [256];
  int reuse_creates [$];
  int reuse_events;
  int reuse_after_create;
  int reuse_after_append;

`ifndef ROU_EXTRA_PORTS_ONLY
  always @(negedge core_clk) begin
    int parent;
    if (reuse_watch) begin
      // new_credit returns for the oldest create once it is appended
      if (dut.u_slice1.new_credit === 1'b1 && reuse_creates.size() > 0) begin
        parent = reuse_creates.pop_front();
        reuse_appended[parent] = reuse_waiting[parent];
      end
      if (dut.u_slice1.new_valid === 1'b1) begin
        parent = int'(dut.u_slice1.new_parent);
        reuse_creates.push_back(parent);
        reuse_created[parent] = reuse_waiting[parent];
      end
      if (dut.u_slice1.srel_valid === 1'b1 && dut.u_slice1.srel_info[19] === 1'b1) begin
        parent = int'(dut.u_slice1.srel_parent);
        reuse_waiting[parent] = 1;
        reuse_created[parent] = 0;
        reuse_appended[parent] = 0;
      end
      if (dut.u_slice1.err_valid === 1'b1 && dut.u_slice1.err_cause === 3'(CAUSE_TIMEOUT)) begin
        parent = int'(dut.u_slice1.err_parent);
        reuse_events++;
        reuse_after_create += reuse_waiting[parent] & reuse_created[parent];
        reuse_after_append += reuse_waiting[parent] & reuse_appended[parent];
        reuse_waiting[parent] = 0;
      end
    end
  end
`endif

  // Register port master

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data);
    int waited;
    bit acked;
    acked = 0;
    read_data = 0;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    waited = 0;
    while (!acked) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        acked = 1;
        read_data = cfg_rdata;
        last_ack_cycle = cycle;
      end else if (++waited > CFG_LIMIT) begin
        note($sformatf("no acknowledge for the access to %04x", address));
        break;
      end
    end
    cfg_req <= 1'b0;
    waited = 0;
    while (acked) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b0) begin
        break;
      end
      if (++waited > CFG_LIMIT) begin
        note($sformatf("cfg_ack stays high after the access to %04x", address));
        break;
      end
    end
    if (acked && !write && $isunknown(read_data)) begin
      note($sformatf("cfg_rdata unknown for address %04x", address));
    end
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    if (address == REG_HEAD_TIMEOUT) begin
      model.set_timeout(int'(data[30:0]));
    end
    cfg_access(1, address, data, unused);
    if (address == REG_HEAD_TIMEOUT) begin
      model.timeout_restarted(last_ack_cycle);
    end
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] data);
    cfg_access(0, address, 0, data);
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      note($sformatf("%s (%04x) reads %08x, expected %08x", name, address, value, expected));
    end
  endtask

  function automatic bit [15:0] error_address(int cause);
    return cause == CAUSE_RESERVED ? REG_ERR_STATUS : REG_ERR_FREE + 16'(4 * (cause - 1));
  endfunction

  task automatic read_errors(output int counts [1:6], output bit [31:0] last);
    bit [31:0] value;
    for (int cause = 1; cause <= 6; cause++) begin
      read_register(error_address(cause), value);
      counts[cause] = int'(value);
    end
    read_register(REG_LAST_ERROR, last);
  endtask

  // Every error counter against the bench's own count, so that a miss is reported once
  function automatic void compare_counts(int counts [1:6], string name);
    for (int cause = 1; cause <= 6; cause++) begin
      if (counts[cause] != expected_errors[cause]) begin
        note($sformatf("%s: error counter of cause %0d reads %0d, expected %0d", name, cause, counts[cause],
                       expected_errors[cause]));
        expected_errors[cause] = counts[cause];
      end
    end
  endfunction

  // The counters, and LAST_ERROR against one or two values
  task automatic expect_errors(input string name, input bit [31:0] last_one, input bit [31:0] last_other);
    int counts [1:6];
    bit [31:0] last;
    read_errors(counts, last);
    compare_counts(counts, name);
    if (last != last_one && last != last_other) begin
      note($sformatf("%s: LAST_ERROR reads %08x, expected %08x%s", name, last, last_one,
                     last_other != last_one ? $sformatf(" or %08x", last_other) : ""));
    end
  endtask

  // Sequencing

  task automatic power_on();
    #(1.3);
    cfg_judged = 1;
    fork
      begin
        core_rst_n = 1'b0;
        #(CORE_RESET_CYCLES * period_ns);
        core_rst_n = 1'b1;
      end
      begin
        cfg_rst_n = 1'b0;
        #(CFG_RESET_NS);
        cfg_rst_n = 1'b1;
      end
    join
    live_from = cycle + LIVE_DELAY;
    while (!judged) begin
      @(posedge core_clk);
    end
    expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG");
    write_register(REG_CTRL, 32'h1);
  endtask

  task automatic sub_case(input string name);
    $display("DIRECTED %s at edge %0d", name, cycle);
    model.context_name = name;
  endtask

  task automatic dispatch(input int order_flow, input int count, input bit automatic_units, output int serial);
    bit [143:0] word;
    word = dispatch_word(order_flow, count);
    serial = int'(word[31:0]);
    if (automatic_units) begin
      auto_units[serial] = 1;
    end
    dispatch_queue.push_back(word);
  endtask

  task automatic wait_tag(input int serial);
    int waited;
    waited = 0;
    while (!tag_edge.exists(serial) && waited < 200) begin
      step(1);
      waited++;
    end
    if (!tag_edge.exists(serial)) begin
      note($sformatf("parent %0d got no tag", serial));
    end
  endtask

  task automatic hold_parent(input int order_flow, input int count, output int serial);
    dispatch(order_flow, count, 0, serial);
    wait_tag(serial);
  endtask

  task automatic wait_release(input int serial, input int limit);
    int waited;
    waited = 0;
    while (!release_edge.exists(serial) && waited < limit) begin
      step(1);
      waited++;
    end
    if (!release_edge.exists(serial)) begin
      note($sformatf("parent %0d not released in %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_ports_idle();
    bit busy;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int port = 0; port < 8; port++) begin
        busy = busy | presenting[port] | (port_queue[port].size() > 0);
      end
      if (busy) begin
        step(1);
      end
    end
  endtask

  task automatic expect_summary(input int serial, input bit [3:0] expected, input string name);
    if (release_info.exists(serial) && release_info[serial][19:16] != expected) begin
      note($sformatf("%s: parent %0d released with rel_info[19:16] %x, expected %x", name, serial,
                     release_info[serial][19:16], expected));
    end
  endtask

  // Words given as spaced items were taken at exactly those spacings
  function automatic void expect_spacing(int ids [$], int spacing [$], string name);
    for (int index = 1; index < ids.size(); index++) begin
      if (!accept_edge.exists(ids[index]) || !accept_edge.exists(ids[index - 1])) begin
        note($sformatf("%s: word %0d was not taken", name, index));
      end else if (accept_edge[ids[index]] - accept_edge[ids[index - 1]] != spacing[index]) begin
        note($sformatf("%s: words %0d and %0d taken %0d edges apart, meant %0d", name, index - 1, index,
                       accept_edge[ids[index]] - accept_edge[ids[index - 1]], spacing[index]));
      end
    end
  endfunction

  // Every slice's merge words and handles written once over, so that a reused tag finds old data
  task automatic used_rows();
    int serial;
    sub_case("used_rows");
    for (int index = 0; index < 4 * 256 + 8; index++) begin
      dispatch(flow_in(index % 4, random_below(FLOWS_PER_SLICE)), 1 + random_below(4), 1, serial);
      if (dispatch_queue.size() > 4) begin
        step(4);
      end
    end
    wait_release(serial, 3000);
    wait_ports_idle();
    step(40);
  endtask

  // A bit-17 word reaches M0 while words of its own parent are in M1 to M3.
  // A pattern is a string of steps on one port: "g2" unit 2 good, "x2" unit 2 with bit 17, "z2" unit 2 with a
  // zero length, "." an idle cycle.
  task automatic drain_pattern(input int slice, input int flow_index, input int count, input string pattern,
                               input int port, input string name);
    int serial;
    int tag;
    int reserved;
    int unit;
    bit [2:0] merged;
    bit [2:0] status;
    longint at;
    int ids [$];
    int spacing [$];
    int gap;
    hold_parent(flow_in(slice, flow_index), count, serial);
    tag = model.parents[serial].tag;
    reserved = 0;
    merged = 0;
    gap = 0;
    at = cycle + 2;
    for (int position = 0; position < pattern.len(); position++) begin
      if (pattern[position] == ".") begin
        at++;
        gap++;
        continue;
      end
      unit = pattern[position + 1] - "0";
      if (pattern[position] == "x") begin
        ids.push_back(send(unit_word(serial, unit, 4'hF, 14'h3FFF), port, at));
        reserved++;
      end else if (pattern[position] == "z") begin
        ids.push_back(send(zero_word(serial, unit, 4'h7), port, at));
        reserved++;
      end else begin
        status = 3'(random_below(3));
        merged = merged | status;
        ids.push_back(send(unit_word(serial, unit, {1'b0, status}, 14'(1 + random_below(4000))), port, at));
      end
      spacing.push_back(gap + 1);
      gap = 0;
      at++;
      position++;
    end
    wait_release(serial, 300);
    expect_spacing(ids, spacing, name);
    expect_summary(serial, {1'b0, merged}, name);
    expected_errors[CAUSE_RESERVED] += reserved;
    step(20);
    expect_errors(name, last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
  endtask

  task automatic reserved_in_merge_drain();
    string patterns [12];
    int counts [12];
    sub_case("reserved_in_merge_drain");
    patterns = '{"g0x1g1", "x0g0g1", "g0g1x2g2", "g0x1x2g1g2", "g0x1g1x2g2x3g3", "g0.x1g1", "g0..x1g1",
                 "x3x2x1g0g1g2g3", "g0x1.g1g2", "g0g1g2x3.g3", "x1g0.g1", "g2x0g1g0"};
    counts = '{2, 2, 3, 3, 4, 2, 2, 4, 3, 4, 2, 3};
    for (int slice = 0; slice < 4; slice++) begin
      foreach (patterns[index]) begin
        drain_pattern(slice, 8 + index, counts[index], patterns[index], (slice + index) % 8,
                      $sformatf("reserved_in_merge_drain %s slice %0d", patterns[index], slice));
      end
    end
  endtask

  // Two parents that share a merge row, one taking bit-17 words between the other's good ones
  task automatic reserved_beside_neighbour();
    int held [$];
    int first;
    int second;
    int serial;
    int port;
    longint at;
    int ids [$];
    int spacing [$];
    sub_case("reserved_beside_neighbour");
    for (int slice = 0; slice < 4; slice++) begin
      held.delete();
      first = -1;
      for (int attempt = 0; attempt < 12 && first < 0; attempt++) begin
        hold_parent(flow_in(slice, 30 + attempt), 2, serial);
        foreach (held[index]) begin
          if ((model.parents[held[index]].tag ^ model.parents[serial].tag) == 1) begin
            first = held[index];
            second = serial;
          end
        end
        held.push_back(serial);
      end
      if (first < 0) begin
        note($sformatf("no two parents of slice %0d share a merge row", slice));
        continue;
      end
      port = 7 - slice;
      at = cycle + 2;
      ids.delete();
      spacing.delete();
      ids.push_back(send(unit_word(first, 0, 4'h1, 14'd100), port, at));
      ids.push_back(send(unit_word(second, 0, 4'hF, 14'h3FFF), port, at + 1));
      ids.push_back(send(unit_word(first, 1, 4'h2, 14'd200), port, at + 2));
      ids.push_back(send(unit_word(second, 0, 4'h0, 14'd300), port, at + 3));
      ids.push_back(send(unit_word(second, 1, 4'hF, 14'h3FFF), port, at + 4));
      ids.push_back(send(unit_word(second, 1, 4'h1, 14'd400), port, at + 5));
      spacing = '{1, 1, 1, 1, 1, 1};
      wait_release(first, 300);
      wait_release(second, 300);
      expect_spacing(ids, spacing, "reserved_beside_neighbour");
      expect_summary(first, 4'h3, "reserved_beside_neighbour");
      expect_summary(second, 4'h1, "reserved_beside_neighbour");
      expected_errors[CAUSE_RESERVED] += 2;
      foreach (held[index]) begin
        if (held[index] != first && held[index] != second) begin
          send_all_units(held[index]);
        end
      end
      foreach (held[index]) begin
        wait_release(held[index], 300);
      end
      step(20);
      expect_errors("reserved_beside_neighbour", last_error_value(CAUSE_RESERVED, model.parents[second].tag),
                    last_error_value(CAUSE_RESERVED, model.parents[second].tag));
    end
  endtask

  // A late bit-17 unit of an earlier holder, after its tag went to a new parent
  task automatic late_reserved_after_reuse();
    int earlier;
    int later;
    int tag;
    int serial;
    bit [63:0] late;
    sub_case("late_reserved_after_reuse");
    for (int slice = 0; slice < 4; slice += 3) begin
      hold_parent(flow_in(slice, 70), 2, earlier);
      tag = model.parents[earlier].tag;
      late = unit_word(earlier, 1, 4'hC, 14'd999);
      void'(send(unit_word(earlier, 0, 4'h1, 14'd10), slice, cycle + 1));
      void'(send(unit_word(earlier, 1, 4'h2, 14'd20), slice, cycle + 2));
      wait_release(earlier, 300);

      // Parents of this slice until the tag comes back, held there
      hold_tag = tag;
      held_on_tag = -1;
      for (int index = 0; index < 300 && held_on_tag < 0; index++) begin
        dispatch(flow_in(slice, 71 + index % 40), 2, 1, serial);
        step(2);
      end
      wait_tag(serial);
      if (held_on_tag < 0) begin
        note($sformatf("tag %03x not handed out again", tag));
        hold_tag = -1;
        continue;
      end
      later = held_on_tag;
      wait_ports_idle();
      step(20);
      void'(send(late, (slice + 5) % 8, cycle + 1));
      step(30);
      expected_errors[CAUSE_RESERVED]++;
      expect_errors("late_reserved_after_reuse", last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
      void'(send(unit_word(later, 0, 4'h0, 14'd30), slice, cycle + 1));
      void'(send(unit_word(later, 1, 4'h1, 14'd40), slice, cycle + 2));
      wait_release(later, 300);
      expect_summary(later, 4'h1, "late_reserved_after_reuse");
    end
  endtask

  // The same unit again on the next edges of one port, with and without bit 17.
  // Behind its accepted unit the bit-17 copy is a repeat (cause 4), and ahead of it cause 6.
  task automatic repeat_pair(input int slice, input int count, input int unit, input bit reserved_first, input int gap,
                             input bit pair_last, input string name);
    int serial;
    int tag;
    int port;
    int cause;
    bit [2:0] merged;
    bit [2:0] status;
    longint at;
    int ids [$];
    int spacing [$];
    bit [63:0] good;
    bit [63:0] reserved;
    hold_parent(flow_in(slice, 20 + count + 4 * pair_last), count, serial);
    tag = model.parents[serial].tag;
    port = (3 * slice + count) % 8;
    merged = 0;
    at = cycle + 2;

    // Other units ahead of the pair or behind it
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == (pair_last ? 1 : 0)) begin
        good = unit_word(serial, unit, 4'h1, 14'd500);
        reserved = unit_word(serial, unit, 4'hE, 14'd7000);
        merged = merged | 3'h1;
        ids.push_back(send(reserved_first ? reserved : good, port, at));
        ids.push_back(send(reserved_first ? good : reserved, port, at + 1 + gap));
        at = at + 12;
        continue;
      end
      for (int other = 0; other < count; other++) begin
        if (other != unit) begin
          status = 3'(random_below(4));
          merged = merged | status;
          void'(send(unit_word(serial, other, {1'b0, status}, 14'(10 + other)), port, at));
        end
      end
      at = at + 12;
    end
    spacing = '{1, 1 + gap};
    wait_release(serial, 300);
    wait_ports_idle();
    step(20);
    expect_spacing(ids, spacing, name);
    expect_summary(serial, {1'b0, merged}, name);

    // Behind the unit that completed its parent, and not right behind it, the parent may be free already
    cause = reserved_first ? CAUSE_RESERVED : CAUSE_REPEAT;
    expected_errors[cause]++;
    if (!reserved_first && pair_last && gap > 0) begin
      expected_errors[cause]--;
      repeat_or_free(name, tag);
    end else begin
      expect_errors(name, last_error_value(cause, tag), last_error_value(cause, tag));
    end
  endtask

  task automatic repeat_or_free(input string name, input int tag);
    int counts [1:6];
    bit [31:0] last;
    read_errors(counts, last);
    if (counts[CAUSE_REPEAT] == expected_errors[CAUSE_REPEAT] + 1 && last == last_error_value(CAUSE_REPEAT, tag)) begin
      expected_errors[CAUSE_REPEAT]++;
    end else if (counts[CAUSE_FREE] == expected_errors[CAUSE_FREE] + 1 && last == last_error_value(CAUSE_FREE, tag)) begin
      expected_errors[CAUSE_FREE]++;
    end else begin
      note($sformatf("%s: a repeat behind the last unit gave counters of causes 1 and 4 %0d %0d and LAST_ERROR %08x", name,
                     counts[CAUSE_FREE], counts[CAUSE_REPEAT], last));
    end
    compare_counts(counts, name);
  endtask

  task automatic repeat_behind_unit();
    string order_name [2];
    string place_name [2];
    sub_case("repeat_behind_unit");
    order_name = '{"bit 17 second", "bit 17 first"};
    place_name = '{"", " last"};
    for (int slice = 0; slice < 4; slice++) begin
      for (int count = 1; count <= 4; count++) begin
        for (int order = 0; order < 2; order++) begin
          repeat_pair(slice, count, (slice + count) % count, order, 0, slice % 2,
                      $sformatf("repeat_behind_unit slice %0d count %0d %s", slice, count, order_name[order]));
        end
      end
    end

    // One or two idle cycles between the two, so the first is in M3 or written back
    for (int gap = 1; gap <= 2; gap++) begin
      for (int order = 0; order < 2; order++) begin
        for (int pair_last = 0; pair_last < 2; pair_last++) begin
          repeat_pair(gap + 1, 3, 1, order, gap, pair_last,
                      $sformatf("repeat_behind_unit gap %0d %s%s", gap, order_name[order], place_name[pair_last]));
        end
      end
    end
  endtask

  // A bit-17 word among a parent's units taken at one edge on several ports. The slice's order is free,
  // so a copy of a unit that is also in the group is cause 4 or 6, and one of a unit outside it is cause 6.
  task automatic reserved_at_one_edge();
    int serial;
    int tag;
    int ports [8];
    int ids [$];
    longint at;
    int counts [1:6];
    bit [31:0] last;
    sub_case("reserved_at_one_edge");
    for (int trial = 0; trial < 8; trial++) begin
      for (int port = 0; port < 8; port++) begin
        ports[port] = (port + trial) % 8;
      end
      hold_parent(flow_in(trial % 4, 40 + trial), trial < 4 ? 2 : 3, serial);
      tag = model.parents[serial].tag;
      at = cycle + 2;
      ids.delete();
      ids.push_back(send(unit_word(serial, 0, 4'h1, 14'd11), ports[0], at));
      ids.push_back(send(unit_word(serial, 1, 4'h2, 14'd22), ports[1], at));
      ids.push_back(send(unit_word(serial, trial < 4 ? 1 : 2, 4'hC, 14'd3333), ports[2], at));
      wait_ports_idle();
      foreach (ids[index]) begin
        if (accept_edge[ids[index]] != accept_edge[ids[0]]) begin
          note($sformatf("reserved_at_one_edge: words taken at edges %0d and %0d", accept_edge[ids[0]], accept_edge[ids[index]]));
        end
      end
      if (trial >= 4) begin
        step(10);
        void'(send(unit_word(serial, 2, 4'h0, 14'd44), ports[3], cycle + 1));
      end
      wait_release(serial, 300);
      expect_summary(serial, 4'h3, "reserved_at_one_edge");
      step(20);
      read_errors(counts, last);
      if (trial < 4 && counts[CAUSE_REPEAT] == expected_errors[CAUSE_REPEAT] + 1) begin
        expected_errors[CAUSE_REPEAT]++;
        if (last != last_error_value(CAUSE_REPEAT, tag)) begin
          note($sformatf("reserved_at_one_edge: LAST_ERROR reads %08x after a repeat of tag %03x", last, tag));
        end
      end else begin
        expected_errors[CAUSE_RESERVED]++;
        if (last != last_error_value(CAUSE_RESERVED, tag)) begin
          note($sformatf("reserved_at_one_edge: LAST_ERROR reads %08x after a cause 6 of tag %03x", last, tag));
        end
      end
      compare_counts(counts, "reserved_at_one_edge");
    end
  endtask

  // Head timeouts. Each trial writes HEAD_TIMEOUT first, which restarts the tick, so the head times out
  // at nearly the same delay after the write every time. A calibration trial measures that delay.

  // A burst of errors in consecutive cycles from the slice of a head that times out. The words go to a
  // parent queued behind the head, and to free tags.
  task automatic timeout_burst_trial(input int slice, input int burst, input longint delay, input int offset,
                                     output int start, output int outcome, output longint release_delay);
    int head;
    int behind;
    int head_tag;
    int behind_tag;
    int free_first;
    int free_second;
    int port;
    int ids [$];
    int spacing [$];
    bit [2:0] head_status;
    bit [63:0] word;
    bit [63:0] words [$];
    int causes [$];
    longint written;
    longint at;
    bit [31:0] timeout_value;
    bit [31:0] burst_value;
    int counts [1:6];
    bit [31:0] last;

    write_register(REG_HEAD_TIMEOUT, TIMEOUT_PERIOD);
    written = last_ack_cycle;
    at = written + delay + offset;
    hold_parent(flow_in(slice, 90 + slice), 2, head);
    hold_parent(flow_in(slice, 90 + slice), 2, behind);
    head_tag = model.parents[head].tag;
    behind_tag = model.parents[behind].tag;
    port = (2 * slice + 1) % 8;
    head_status = 3'(random_below(8));
    void'(send(unit_word(head, 0, {1'b0, head_status}, 14'd1000), (port + 1) % 8, cycle + 1));
    void'(send(unit_word(behind, 0, 4'h2, 14'd2000), (port + 1) % 8, cycle + 2));

    // Causes 1, 2, 3, 4, 1 and 6, or 6 alone
    free_first = free_tag_in(slice, -1);
    free_second = free_tag_in(slice, free_first);
    if (burst > 1) begin
      words.push_back(free_word(free_first, 4'h1));
      causes.push_back(CAUSE_FREE);
      word = unit_word(behind, 1, 4'h1, 14'd1);
      word[13:12] = 2'b11;
      words.push_back(word);
      causes.push_back(CAUSE_COUNT);
      words.push_back(unit_word(behind, 3, 4'h1, 14'd2));
      causes.push_back(CAUSE_RANGE);
      words.push_back(unit_word(behind, 0, 4'h4, 14'd3));
      causes.push_back(CAUSE_REPEAT);
      words.push_back(free_word(free_second, 4'h2));
      causes.push_back(CAUSE_FREE);
    end
    if (burst > 0) begin
      words.push_back(unit_word(behind, 1, 4'hF, 14'h3FFF));
      causes.push_back(CAUSE_RESERVED);
    end
    if (burst > 0 && at < cycle + 4) begin
      note($sformatf("timeout_errors: burst due at edge %0d, too soon after edge %0d", at, cycle));
      at = cycle + 4;
    end
    foreach (words[index]) begin
      ids.push_back(send(words[index], port, at + index));
      spacing.push_back(1);
      expected_errors[causes[index]]++;
    end

    wait_release(head, 400);
    void'(send(unit_word(behind, 1, 4'h0, 14'd3000), port, cycle + 1));
    wait_release(behind, 300);
    wait_ports_idle();
    step(20);
    expect_spacing(ids, spacing, "timeout_errors");
    expect_summary(head, {1'b1, head_status}, "timed-out head beside errors");
    expect_summary(behind, 4'h2, "parent behind a timed-out head");
    expected_errors[CAUSE_TIMEOUT]++;

    // LAST_ERROR holds the timeout or the burst's last word, which is told by its cause
    timeout_value = last_error_value(CAUSE_TIMEOUT, head_tag);
    burst_value = burst > 0 ? last_error_value(CAUSE_RESERVED, behind_tag) : timeout_value;
    read_errors(counts, last);
    compare_counts(counts, $sformatf("timeout_errors burst %0d offset %0d", burst, offset));
    outcome = last == timeout_value ? 0 : last == burst_value ? 1 : -1;
    if (outcome < 0) begin
      note($sformatf("timeout_errors burst %0d offset %0d: LAST_ERROR reads %08x, expected %08x or %08x", burst, offset, last,
                     timeout_value, burst_value));
    end
    start = ids.size() > 0 && accept_edge.exists(ids[0]) && release_edge.exists(head) ? int'(accept_edge[ids[0]] - release_edge[head]) : 0;
    release_delay = release_edge.exists(head) ? release_edge[head] - written : 0;
    $display("  slice %0d, %0d errors at offset %0d: first taken %0d edges from the release, %0d after the write, LAST_ERROR %08x",
             slice, burst, offset, start, release_delay, last);
  endtask

  // The burst's first word against the timed-out release, for the last trial in which LAST_ERROR kept the
  // timeout and the first in which it kept the burst
  task automatic timeout_bursts();
    longint delay;
    longint measured;
    int start;
    int outcome;
    int kept_timeout [2];
    int kept_burst [2];
    int lengths [2];
    sub_case("timeout_beside_error_bursts");
    lengths = '{1, 6};
    timeout_burst_trial(1, 0, 0, 0, start, outcome, delay);
    $display("  head timed out %0d cycles after the write of HEAD_TIMEOUT", delay);
    for (int slice = 0; slice < 4; slice++) begin
      for (int length = 0; length < 2; length++) begin
        kept_timeout[length] = -1000;
        kept_burst[length] = 1000;
      end
      for (int offset = -24; offset <= -2; offset++) begin
        for (int length = 0; length < 2; length++) begin
          timeout_burst_trial(slice, lengths[length], delay, offset, start, outcome, measured);
          if (outcome == 0 && start > kept_timeout[length]) begin
            kept_timeout[length] = start;
          end
          if (outcome == 1 && start < kept_burst[length]) begin
            kept_burst[length] = start;
          end
        end
      end
      $display("  slice %0d: one error keeps the timeout up to start %0d, and itself from %0d; six keep it up to %0d, and the last from %0d",
               slice, kept_timeout[0], kept_burst[0], kept_timeout[1], kept_burst[1]);
      for (int length = 0; length < 2; length++) begin
        if (kept_timeout[length] >= kept_burst[length] || kept_timeout[length] == -1000 || kept_burst[length] == 1000) begin
          note($sformatf("slice %0d, %0d errors: the timeout and the burst do not part at one start (%0d, %0d)", slice,
                         lengths[length], kept_timeout[length], kept_burst[length]));
        end
      end

      // The timeout's event comes after errors in consecutive cycles, so a burst that meets it starts where one error would
      if (kept_burst[1] - kept_burst[0] > 1 || kept_burst[1] - kept_burst[0] < -1) begin
        note($sformatf("slice %0d: six errors in a row keep LAST_ERROR from start %0d, one error from %0d", slice,
                       kept_burst[1], kept_burst[0]));
      end
    end
    write_register(REG_HEAD_TIMEOUT, 32'd0);
  endtask

  // A unit of the head with bit 17, or with a zero length, around the timeout's start, alone or with a good copy
  // right behind it
  task automatic drain_trial(input int slice, input bit good_behind, input longint delay, input int offset,
                             output int start, output int kind, output longint release_delay, input bit zero_length = 0);
    int head;
    int tag;
    int port;
    bit [2:0] head_status;
    int ids [$];
    int spacing [$];
    longint at;
    int counts [1:6];
    int change [1:6];
    bit [31:0] last;
    bit timed;
    longint written;
    write_register(REG_HEAD_TIMEOUT, TIMEOUT_PERIOD);
    written = last_ack_cycle;
    at = written + delay + offset;
    hold_parent(flow_in(slice, 100 + slice), 2, head);
    tag = model.parents[head].tag;
    port = (2 * slice + 4) % 8;
    head_status = 3'(random_below(4)) & 3'b101;
    void'(send(unit_word(head, 0, {1'b0, head_status}, 14'd100), (port + 1) % 8, cycle + 1));
    if (at < cycle + 4) begin
      at = cycle + 4;
    end
    if (delay > 0) begin
      ids.push_back(send(zero_length ? zero_word(head, 1, 4'h5) : unit_word(head, 1, 4'hF, 14'h3FFF), port, at));
      if (good_behind) begin
        ids.push_back(send(unit_word(head, 1, 4'h2, 14'd200), port, at + 1));
        spacing = '{1, 1};
      end
    end
    wait_release(head, 400);
    wait_ports_idle();
    step(20);
    expect_spacing(ids, spacing, zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain");
    release_delay = release_edge.exists(head) ? release_edge[head] - written : 0;
    start = ids.size() > 0 && release_edge.exists(head) ? int'(accept_edge[ids[0]] - release_edge[head]) : 0;
    timed = release_info.exists(head) && release_info[head][19];

    read_errors(counts, last);
    for (int cause = 1; cause <= 6; cause++) begin
      change[cause] = counts[cause] - expected_errors[cause];
      expected_errors[cause] = counts[cause];
    end

    // Kinds: 0 bit-17 word dropped as cause 6, 1 as cause 1, 2 cause 6 and the good copy merged,
    // 3 cause 6 and the good copy cause 1, 4 both cause 1
    kind = -1;
    if (delay == 0) begin
      kind = 1;
      if (change[CAUSE_TIMEOUT] != 1 || !timed) begin
        note($sformatf("%s: calibration head did not time out",
                       zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain"));
      end
    end else if (change[CAUSE_COUNT] != 0 || change[CAUSE_RANGE] != 0 || change[CAUSE_REPEAT] != 0) begin
      kind = -1;
    end else if (!good_behind && change[CAUSE_TIMEOUT] == 1 && timed) begin
      if (change[CAUSE_RESERVED] == 1 && change[CAUSE_FREE] == 0 && last == last_error_value(CAUSE_TIMEOUT, tag)) begin
        kind = 0;
      end else if (change[CAUSE_RESERVED] == 0 && change[CAUSE_FREE] == 1 &&
                   (last == last_error_value(CAUSE_TIMEOUT, tag) || last == last_error_value(CAUSE_FREE, tag))) begin
        kind = 1;
      end
    end else if (good_behind && change[CAUSE_TIMEOUT] == 0 && !timed) begin
      if (change[CAUSE_RESERVED] == 1 && change[CAUSE_FREE] == 0 && last == last_error_value(CAUSE_RESERVED, tag)) begin
        kind = 2;
      end
    end else if (good_behind && change[CAUSE_TIMEOUT] == 1 && timed &&
                 (last == last_error_value(CAUSE_TIMEOUT, tag) || last == last_error_value(CAUSE_FREE, tag))) begin
      if (change[CAUSE_RESERVED] == 1 && change[CAUSE_FREE] == 1) begin
        kind = 3;
      end else if (change[CAUSE_RESERVED] == 0 && change[CAUSE_FREE] == 2) begin
        kind = 4;
      end
    end
    if (kind < 0) begin
      note($sformatf("%s offset %0d, good copy %0d: counts moved by %0d %0d %0d %0d %0d %0d, LAST_ERROR %08x, rel_info[19:16] %x",
                     zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain", offset, good_behind,
                     change[1], change[2], change[3], change[4], change[5], change[6],
                     last, release_info.exists(head) ? release_info[head][19:16] : 4'h0));
    end
    expect_summary(head, kind == 2 ? {1'b0, head_status | 3'h2} : {1'b1, head_status},
                   zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain");
    $display("  slice %0d, good copy %0d at offset %0d: %s word taken %0d edges from the release, %0d after the write, kind %0d",
             slice, good_behind, offset, zero_length ? "zero-length" : "bit-17", start, release_delay, kind);
  endtask

  task automatic reserved_in_timeout_drain(input bit zero_length = 0);
    longint delay;
    longint measured;
    int start;
    int kind;
    int seen [5];
    string name;
    name = zero_length ? "zero_length_in_timeout_drain" : "reserved_in_timeout_drain";
    sub_case(name);
    drain_trial(2, 0, 0, 0, start, kind, delay, zero_length);
    $display("  head timed out %0d cycles after the write of HEAD_TIMEOUT", delay);
    for (int index = 0; index < 5; index++) begin
      seen[index] = 0;
    end
    for (int offset = -26; offset <= -4; offset++) begin
      for (int good_behind = 0; good_behind < 2; good_behind++) begin
        drain_trial((offset + 26) % 4, good_behind, delay, offset, start, kind, measured, zero_length);
        if (kind >= 0) begin
          seen[kind]++;
        end
      end
    end
    $display("  %s word alone: cause 6 in %0d trials, cause 1 in %0d; with a good copy behind: merged in %0d, cause 6 then 1 in %0d, both cause 1 in %0d",
             zero_length ? "zero-length" : "bit-17", seen[0], seen[1], seen[2], seen[3], seen[4]);
    for (int index = 0; index < 5; index++) begin
      if (seen[index] == 0) begin
        note($sformatf("%s: no trial of kind %0d, so the sweep missed the timeout's start", name, index));
      end
    end
    write_register(REG_HEAD_TIMEOUT, 32'd0);
  endtask

  // Head timeouts held back behind completion errors while their tags go to new parents. Slice 1 is filled
  // with single-unit parents that never get a unit, and from just before its heads expire two ports keep a
  // range error (cause 3) of one waiting parent coming, so each cause 5 event waits in the slice's error
  // buffer. Parents offered to the slice's empty last flow meanwhile take the freed tags.
  localparam int REUSE_PERIOD = 600;
  localparam int REUSE_LOST = 255;
  localparam int REUSE_MORE = 120;
  localparam longint REUSE_LIMIT = 40000;

  // The later parents' units follow their tags by 30 cycles, so that a freed tag is often handed out and
  // appended before a good unit breaks the run of errors and lets the held event out. The burst stops after
  // 300 cycles because timeouts wait behind it, and the reference model allows a timeout only a short delay.
  localparam int REUSE_UNIT_DELAY = 30;
  localparam int REUSE_BURST = 150;

  task automatic timeout_reuse();
    int lost [$];
    int ids [$];
    int serial;
    int target;
    int last_timed;
    int timed;
    int flows;
    longint written;
    longint burst_from;
    longint last_tag;
    sub_case("timeout_held_behind_reuse");
    wait_ports_idle();
    step(20);
    reuse_watch = 1;
    write_register(REG_HEAD_TIMEOUT, REUSE_PERIOD);
    written = last_ack_cycle;

    // The heads enter late in the first tick period. They still expire on the fourth tick, but the
    // reference model then allows their releases more delay behind the burst.
    step(REUSE_PERIOD - 350);
    flows = FLOWS_PER_SLICE - 1;
    for (int index = 0; index < REUSE_LOST; index++) begin
      dispatch(flow_in(1, index % flows), 1, 0, serial);
      lost.push_back(serial);
    end
    while (!tag_edge.exists(lost[REUSE_LOST - 1]) && cycle < written + 2 * REUSE_PERIOD) begin
      step(1);
    end
    last_tag = tag_edge.exists(lost[REUSE_LOST - 1]) ? tag_edge[lost[REUSE_LOST - 1]] : cycle;
    $display("  %0d parents of slice 1 without units, tags back from edge %0d to %0d, HEAD_TIMEOUT written at edge %0d",
             REUSE_LOST, tag_edge.exists(lost[0]) ? tag_edge[lost[0]] : -1, last_tag, written);
    if (!tag_edge.exists(lost[REUSE_LOST - 1]) || last_tag - written >= REUSE_PERIOD - 40) begin
      note("timeout_reuse: the parents without units were not all in within the first tick period");
    end

    // Range errors of the second parent in the last of those flows, whose head is released last
    target = lost[2 * flows - 1];
    burst_from = written + 4 * REUSE_PERIOD - 40;
    for (int index = 0; index < REUSE_BURST; index++) begin
      ids.push_back(send(unit_word(target, 2, 4'h3, 14'd64), 2, burst_from));
      ids.push_back(send(unit_word(target, 2, 4'h5, 14'd65), 6, burst_from));
    end
    expected_errors[CAUSE_RANGE] += 2 * REUSE_BURST;

    // Parents for the empty flow, whose units follow their tags on port 4
    while (cycle < burst_from) begin
      step(1);
    end
    unit_port = 4;
    unit_delay = REUSE_UNIT_DELAY;
    for (int index = 0; index < REUSE_MORE; index++) begin
      dispatch(flow_in(1, flows), 1, 1, serial);
    end
    wait_ports_idle();
    $display("  range errors taken from edge %0d to %0d", accept_edge[ids[0]], accept_edge[ids[ids.size() - 1]]);
    while (model.outstanding() > 0 && cycle < written + REUSE_LIMIT) begin
      step(10);
    end
    wait_ports_idle();
    unit_port = -1;
    unit_delay = 0;
    step(40);
    write_register(REG_HEAD_TIMEOUT, 32'd0);

    // Every parent without units timed out once, the target only after the burst
    timed = 0;
    last_timed = lost[0];
    foreach (lost[index]) begin
      if (!release_info.exists(lost[index]) || !release_info[lost[index]][19]) begin
        note($sformatf("timeout_reuse: parent %0d (tag %03x) not released with rel_info[19] set", lost[index],
                       model.parents[lost[index]].tag));
      end else begin
        timed++;
        if (release_edge[lost[index]] > release_edge[last_timed]) begin
          last_timed = lost[index];
        end
      end
    end
    if (release_edge.exists(target) && release_edge[target] <= accept_edge[ids[ids.size() - 1]]) begin
      note($sformatf("timeout_reuse: the target left at edge %0d, before the last range error at edge %0d",
                     release_edge[target], accept_edge[ids[ids.size() - 1]]));
    end
    expected_errors[CAUSE_TIMEOUT] += REUSE_LOST;

    $display("  %0d timed-out releases, %0d later parents released", timed, REUSE_MORE);

    // The last timed-out release makes the last error event
    expect_errors("timeout_reuse", last_error_value(CAUSE_TIMEOUT, model.parents[last_timed].tag),
                  last_error_value(CAUSE_TIMEOUT, model.parents[last_timed].tag));
`ifndef ROU_EXTRA_PORTS_ONLY
    $display("  slice 1: %0d cause 5 events, %0d after their parent was created again, %0d after it was appended",
             reuse_events, reuse_after_create, reuse_after_append);
    if (reuse_after_append == 0) begin
      note("timeout_reuse: no cause 5 event came out after its parent's next holder was appended");
    end
`endif
    reuse_watch = 0;
  endtask

  // Release 1.5: a unit length of zero is a malformed completion (cause 6), and ERROR_HOLD with the clear of
  // LAST_ERROR's valid bit

  function automatic bit [31:0] cleared_value(int cause, int tag);
    return {1'b0, 16'h0, 3'(cause), 2'b00, 10'(tag)};
  endfunction

  // COMPLETION_COUNT_n counts every completion taken, dropped ones too, as the model does
  task automatic expect_completion_counts(input string name);
    for (int port = 0; port < 8; port++) begin
      expect_register(REG_COMPLETION_COUNT + 16'(4 * port), 32'(model.completion_count[port]),
                      $sformatf("%s: COMPLETION_COUNT_%0d", name, port));
    end
  endtask

  function automatic void expect_held(int serial, string name);
    if (release_edge.exists(serial)) begin
      note($sformatf("%s: parent %0d released at edge %0d while a unit of it was dropped for a zero length", name, serial,
                     release_edge[serial]));
    end
  endfunction

  // Malformed words given as items were all taken at one edge
  function automatic void expect_one_edge(int ids [$], string name);
    foreach (ids[index]) begin
      if (!accept_edge.exists(ids[index]) || !accept_edge.exists(ids[0])) begin
        note($sformatf("%s: word %0d was not taken", name, index));
      end else if (accept_edge[ids[index]] != accept_edge[ids[0]]) begin
        note($sformatf("%s: words taken at edges %0d and %0d", name, accept_edge[ids[0]], accept_edge[ids[index]]));
      end
    end
  endfunction

  // Alone, the zero-length word is counted on its port and as cause 6, and its unit has not arrived
  task automatic zero_length_alone();
    int serial;
    int tag;
    int port;
    string patterns [8];
    int counts [8];
    sub_case("zero_length_alone");
    for (int slice = 0; slice < 4; slice++) begin
      hold_parent(flow_in(slice, 40 + slice), 2, serial);
      tag = model.parents[serial].tag;
      port = (2 * slice + 1) % 8;
      void'(send(zero_word(serial, 0, 4'h4), port, cycle + 1));
      step(30);
      expected_errors[CAUSE_RESERVED]++;
      expect_errors("zero_length_alone", last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
      expect_completion_counts("zero_length_alone");

      // Unit 1 can't complete the parent, since unit 0 never arrived
      void'(send(unit_word(serial, 1, 4'h2, 14'd200), port, cycle + 1));
      step(40);
      expect_held(serial, "zero_length_alone");
      void'(send(unit_word(serial, 0, 4'h1, 14'd100), (port + 3) % 8, cycle + 1));
      wait_release(serial, 300);
      expect_summary(serial, 4'h3, "zero_length_alone");
    end

    // Zero-length and good words of one parent back to back on one port, through the merge bypass
    patterns = '{"g0z1g1", "z0g0g1", "g0g1z2g2", "g0z1z2g1g2", "z3z2z1g0g1g2g3", "g0.z1g1", "g0..z1g1", "g1x0z0g0"};
    counts = '{2, 2, 3, 3, 4, 2, 2, 2};
    foreach (patterns[index]) begin
      drain_pattern(index % 4, 8 + index, counts[index], patterns[index], (index + 5) % 8,
                    $sformatf("zero_length_alone %s slice %0d", patterns[index], index % 4));
    end
    expect_completion_counts("zero_length_alone");
  endtask

  // The unit that would complete its parent has a zero length, so the parent waits for a good copy or its
  // head timeout
  task automatic zero_length_last_unit();
    int serial;
    int tag;
    int count;
    int port;
    bit [2:0] merged;
    bit [2:0] status;
    bit [63:0] retry;
    sub_case("zero_length_last_unit");
    for (int trial = 0; trial < 8; trial++) begin
      count = 1 + trial % 4;
      port = (3 * trial + 1) % 8;
      hold_parent(flow_in(trial % 4, 20 + trial), count, serial);
      tag = model.parents[serial].tag;
      merged = 0;
      for (int unit = 0; unit < count - 1; unit++) begin
        status = 3'(random_below(8));
        merged = merged | status;
        void'(send(unit_word(serial, unit, {1'b0, status}, 14'(50 + unit)), port, cycle + 1 + unit));
      end
      void'(send(zero_word(serial, count - 1, {1'b0, ~merged}), port, cycle + count));
      retry = unit_word(serial, count - 1, 4'h0, 14'd900);
      step(60);
      expect_held(serial, "zero_length_last_unit");
      expected_errors[CAUSE_RESERVED]++;
      expect_errors("zero_length_last_unit", last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
      step(40);
      expect_held(serial, "zero_length_last_unit");
      if (trial < 4) begin
        void'(send(retry, (port + 1) % 8, cycle + 1));
        wait_release(serial, 300);
        expect_summary(serial, {1'b0, merged}, "zero_length_last_unit sent again");
        step(20);
        expect_errors("zero_length_last_unit sent again", last_error_value(CAUSE_RESERVED, tag),
                      last_error_value(CAUSE_RESERVED, tag));
        continue;
      end

      // Released by the head timeout without that unit, after which the good copy meets a free parent
      write_register(REG_HEAD_TIMEOUT, TIMEOUT_PERIOD);
      wait_release(serial, 400);
      write_register(REG_HEAD_TIMEOUT, 32'd0);
      expect_summary(serial, {1'b1, merged}, "zero_length_last_unit timed out");
      expected_errors[CAUSE_TIMEOUT]++;
      step(20);
      expect_errors("zero_length_last_unit timed out", last_error_value(CAUSE_TIMEOUT, tag),
                    last_error_value(CAUSE_TIMEOUT, tag));
      void'(send(retry, port, cycle + 1));
      step(30);
      expected_errors[CAUSE_FREE]++;
      expect_errors("zero_length_last_unit copy after the timeout", last_error_value(CAUSE_FREE, tag),
                    last_error_value(CAUSE_FREE, tag));
    end
  endtask

  // A zero-length copy of a unit that has arrived is a repeat, on the next edge, one or two later, or long after
  task automatic zero_length_repeat();
    int serial;
    int tag;
    int port;
    int gap;
    int ids [$];
    int spacing [$];
    sub_case("zero_length_repeat");
    for (int trial = 0; trial < 8; trial++) begin
      gap = trial % 4 == 3 ? 30 : trial % 4;
      port = (trial + 2) % 8;
      hold_parent(flow_in(trial % 4, 30 + trial), 3, serial);
      tag = model.parents[serial].tag;
      ids.delete();
      ids.push_back(send(unit_word(serial, 1, 4'h1, 14'd100), port, cycle + 2));
      ids.push_back(send(zero_word(serial, 1, 4'h4), port, cycle + 3 + gap));
      spacing = '{1, 1 + gap};
      wait_ports_idle();
      step(30);
      expect_spacing(ids, spacing, "zero_length_repeat");
      expected_errors[CAUSE_REPEAT]++;
      expect_errors($sformatf("zero_length_repeat gap %0d", gap), last_error_value(CAUSE_REPEAT, tag),
                    last_error_value(CAUSE_REPEAT, tag));
      void'(send(unit_word(serial, 0, 4'h2, 14'd200), port, cycle + 1));
      void'(send(unit_word(serial, 2, 4'h0, 14'd300), port, cycle + 2));
      wait_release(serial, 300);
      expect_summary(serial, 4'h3, "zero_length_repeat");
    end
  endtask

  // Bit 17 and a zero length on one word make one cause 6 event
  task automatic zero_length_reserved();
    int serial;
    int tag;
    int port;
    sub_case("zero_length_reserved");
    for (int slice = 0; slice < 4; slice++) begin
      hold_parent(flow_in(slice, 50 + slice), 2, serial);
      tag = model.parents[serial].tag;
      port = (slice + 6) % 8;
      void'(send(unit_word(serial, slice % 2, 4'hF, 14'd0), port, cycle + 1));
      step(30);
      expected_errors[CAUSE_RESERVED]++;
      expect_errors("zero_length_reserved", last_error_value(CAUSE_RESERVED, tag), last_error_value(CAUSE_RESERVED, tag));
      void'(send(unit_word(serial, 0, 4'h1, 14'd10), port, cycle + 1));
      void'(send(unit_word(serial, 1, 4'h0, 14'd20), port, cycle + 2));
      wait_release(serial, 300);
      expect_summary(serial, 4'h1, "zero_length_reserved");
    end
    expect_completion_counts("zero_length_reserved");
  endtask

  // A zero length with cause 1, 2 or 3 is reported with that cause alone, with or without bit 17
  task automatic zero_length_lower_causes();
    int serial;
    int tag;
    int cause;
    int count;
    bit [63:0] word;
    sub_case("zero_length_lower_causes");
    for (int trial = 0; trial < 12; trial++) begin
      cause = 1 + trial % 3;
      serial = -1;
      case (cause)
        CAUSE_FREE: begin
          tag = free_tag_in(trial % 4, -1);
          word = free_word(tag, 4'h2);
          word[31:18] = 14'd0;
        end
        CAUSE_COUNT: begin
          count = 1 + trial % 4;
          hold_parent(flow_in(trial % 4, 60 + trial), count, serial);
          tag = model.parents[serial].tag;
          word = zero_word(serial, 0, 4'h1);
          word[13:12] = 2'(count);
        end
        default: begin
          count = 1 + trial % 3;
          hold_parent(flow_in(trial % 4, 60 + trial), count, serial);
          tag = model.parents[serial].tag;
          word = zero_word(serial, count, 4'h1);
        end
      endcase
      if (trial >= 6) begin
        word[17] = 1'b1;
      end
      void'(send(word, trial % 8, cycle + 1));
      step(30);
      expected_errors[cause]++;
      expect_errors($sformatf("zero_length_lower_causes cause %0d%s", cause, trial >= 6 ? " with bit 17" : ""),
                    last_error_value(cause, tag), last_error_value(cause, tag));
      if (serial >= 0) begin
        send_all_units(serial);
        wait_release(serial, 300);
      end
    end
  endtask

  // Zero-length words taken at one edge from several slices, from several ports into one slice, and among a
  // parent's own units
  task automatic zero_length_at_one_edge();
    int held [4];
    int tags [4];
    int kinds [4];
    int group [4];
    int group_tags [4];
    int ids [$];
    int lowest;
    int serial;
    int tag;
    int counts [1:6];
    bit [31:0] last;
    bit [63:0] word;
    bit found;
    sub_case("zero_length_at_one_edge");
    for (int slice = 0; slice < 4; slice++) begin
      hold_parent(flow_in(slice, 70), 2, held[slice]);
      tags[slice] = model.parents[held[slice]].tag;
    end

    // Kinds: 0 a zero length, 1 a zero length with bit 17, 2 no word
    for (int trial = 0; trial < 8; trial++) begin
      ids.delete();
      lowest = -1;
      for (int slice = 0; slice < 4; slice++) begin
        kinds[slice] = trial < 2 ? trial : (slice + trial) % 3;
        if (kinds[slice] == 2) begin
          continue;
        end
        word = kinds[slice] == 0 ? zero_word(held[slice], 1, 4'h3) : unit_word(held[slice], 1, 4'hB, 14'd0);
        ids.push_back(send(word, (2 * slice + trial) % 8, cycle + 2));
        expected_errors[CAUSE_RESERVED]++;
        if (lowest < 0) begin
          lowest = slice;
        end
      end
      wait_ports_idle();
      expect_one_edge(ids, "zero_length_at_one_edge slices");
      step(30);
      expect_errors("zero_length_at_one_edge slices", last_error_value(CAUSE_RESERVED, tags[lowest]),
                    last_error_value(CAUSE_RESERVED, tags[lowest]));
    end
    expect_completion_counts("zero_length_at_one_edge slices");

    // Four ports into one slice: the slice takes one per cycle in a free order, and counts each
    for (int slice = 0; slice < 4; slice++) begin
      ids.delete();
      for (int index = 0; index < 4; index++) begin
        hold_parent(flow_in(slice, 72 + index), 2, group[index]);
        group_tags[index] = model.parents[group[index]].tag;
      end
      for (int index = 0; index < 4; index++) begin
        ids.push_back(send(zero_word(group[index], index % 2, 4'h6), 2 * index + slice % 2, cycle + 2));
        expected_errors[CAUSE_RESERVED]++;
      end
      wait_ports_idle();
      expect_one_edge(ids, "zero_length_at_one_edge ports");
      step(30);
      read_errors(counts, last);
      compare_counts(counts, "zero_length_at_one_edge ports");
      found = 0;
      foreach (group_tags[index]) begin
        found = found | (last == last_error_value(CAUSE_RESERVED, group_tags[index]));
      end
      if (!found) begin
        note($sformatf("zero_length_at_one_edge ports: LAST_ERROR reads %08x, not a cause 6 of the four parents", last));
      end
      foreach (group[index]) begin
        send_all_units(group[index]);
      end
      foreach (group[index]) begin
        wait_release(group[index], 300);
      end
    end
    expect_completion_counts("zero_length_at_one_edge ports");

    // A zero-length copy among a parent's units at one edge. The slice's order is free, so a copy of a unit
    // that is also in the group is cause 4 or 6, and one of a unit outside it is cause 6.
    for (int trial = 0; trial < 8; trial++) begin
      hold_parent(flow_in(trial % 4, 44 + trial), trial < 4 ? 2 : 3, serial);
      tag = model.parents[serial].tag;
      ids.delete();
      ids.push_back(send(unit_word(serial, 0, 4'h1, 14'd11), (trial + 1) % 8, cycle + 2));
      ids.push_back(send(unit_word(serial, 1, 4'h2, 14'd22), (trial + 2) % 8, cycle + 2));
      ids.push_back(send(zero_word(serial, trial < 4 ? 1 : 2, 4'h4), (trial + 3) % 8, cycle + 2));
      wait_ports_idle();
      expect_one_edge(ids, "zero_length_at_one_edge units");
      if (trial >= 4) begin
        step(10);
        void'(send(unit_word(serial, 2, 4'h0, 14'd44), (trial + 4) % 8, cycle + 1));
      end
      wait_release(serial, 300);
      expect_summary(serial, 4'h3, "zero_length_at_one_edge units");
      step(20);
      read_errors(counts, last);
      if (trial < 4 && counts[CAUSE_REPEAT] == expected_errors[CAUSE_REPEAT] + 1) begin
        expected_errors[CAUSE_REPEAT]++;
        if (last != last_error_value(CAUSE_REPEAT, tag)) begin
          note($sformatf("zero_length_at_one_edge units: LAST_ERROR reads %08x after a repeat of tag %03x", last, tag));
        end
      end else begin
        expected_errors[CAUSE_RESERVED]++;
        if (last != last_error_value(CAUSE_RESERVED, tag)) begin
          note($sformatf("zero_length_at_one_edge units: LAST_ERROR reads %08x after a cause 6 of tag %03x", last, tag));
        end
      end
      compare_counts(counts, "zero_length_at_one_edge units");
    end

    for (int slice = 0; slice < 4; slice++) begin
      send_all_units(held[slice]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      wait_release(held[slice], 300);
    end
  endtask

  task automatic set_ctrl(input bit hold);
    write_register(REG_CTRL, {30'h0, hold, 1'b1});
  endtask

  task automatic clear_last();
    write_register(REG_LAST_ERROR, 32'h8000_0000);
  endtask

  // A completion to a free tag of a slice (cause 1), given time to land
  task automatic free_error(input int slice, input int port, output int tag);
    tag = free_tag_in(slice, -1);
    void'(send(free_word(tag, 4'h1), port, cycle + 1));
    expected_errors[CAUSE_FREE]++;
    step(30);
  endtask

  task automatic expect_last(input bit [31:0] expected, input string name);
    expect_register(REG_LAST_ERROR, expected, name);
  endtask

  // Errors of one cycle in two slices, lowest first in the arguments
  task automatic two_slice_error(input int low, input int high, output int low_tag, output int high_tag);
    int ids [$];
    low_tag = free_tag_in(low, -1);
    high_tag = free_tag_in(high, -1);
    ids.push_back(send(free_word(high_tag, 4'h2), 6, cycle + 2));
    ids.push_back(send(free_word(low_tag, 4'h2), 1, cycle + 2));
    expected_errors[CAUSE_FREE] += 2;
    wait_ports_idle();
    expect_one_edge(ids, "errors of two slices");
    step(30);
  endtask

  // A lost unit's parent, released by a head timeout (cause 5)
  task automatic timeout_error(input int slice, output int tag);
    int serial;
    hold_parent(flow_in(slice, 90), 2, serial);
    tag = model.parents[serial].tag;
    void'(send(unit_word(serial, 0, 4'h1, 14'd10), slice, cycle + 1));
    write_register(REG_HEAD_TIMEOUT, TIMEOUT_PERIOD);
    wait_release(serial, 400);
    write_register(REG_HEAD_TIMEOUT, 32'd0);
    expected_errors[CAUSE_TIMEOUT]++;
    step(20);
  endtask

  // CTRL[1] next to the enable, read back, and the enable kept
  task automatic hold_readback();
    int serial;
    longint dispatches;
    sub_case("hold_readback");
    expect_register(REG_CTRL, 32'h1, "CTRL after the reset and the enable");
    write_register(REG_CTRL, 32'h3);
    expect_register(REG_CTRL, 32'h3, "CTRL with ERROR_HOLD and the enable");
    dispatch(flow_in(1, 5), 2, 1, serial);
    wait_release(serial, 300);
    write_register(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h2, "CTRL with ERROR_HOLD alone");
    step(4);
    if (disp_ready !== 1'b0) begin
      note("hold_readback: disp_ready high with ERROR_HOLD set and the enable clear");
    end
    dispatches = model.dispatch_count;
    dispatch(flow_in(2, 6), 1, 1, serial);
    step(60);
    if (model.dispatch_count != dispatches) begin
      note("hold_readback: a dispatch was taken with ERROR_HOLD set and the enable clear");
    end
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h3, "CTRL written with every bit set");
    wait_release(serial, 300);
    write_register(16'h0002, 32'h0);
    expect_register(REG_CTRL, 32'h3, "CTRL after a write to misaligned address 0002");
    write_register(REG_HEAD_TIMEOUT, 32'h0);
    expect_register(REG_CTRL, 32'h3, "CTRL after a write of HEAD_TIMEOUT");
    write_register(REG_CTRL, 32'hFFFF_FFFD);
    expect_register(REG_CTRL, 32'h1, "CTRL with ERROR_HOLD cleared and the enable kept");
    write_register(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h2, "CTRL with ERROR_HOLD set again");
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h1, "CTRL back to the enable alone");
  endtask

  // A write of LAST_ERROR with bit 31 set clears the valid bit and keeps the fields, with ERROR_HOLD clear or set
  task automatic clear_write_one();
    int tag;
    int next_tag;
    bit [31:0] value;
    sub_case("clear_write_one");
    read_register(REG_LAST_ERROR, value);
    clear_last();
    expect_last({1'b0, value[30:0]}, "LAST_ERROR cleared before this case's first error");
    for (int hold = 0; hold < 2; hold++) begin
      set_ctrl(hold);
      clear_last();
      free_error(hold, 2, tag);
      expect_last(last_error_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR after an error", hold));
      clear_last();
      expect_last(cleared_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR cleared by 80000000", hold));
      write_register(REG_LAST_ERROR, 32'hFFFF_FFFF);
      expect_last(cleared_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR cleared again by ffffffff", hold));
      free_error(2 + hold, 5, next_tag);
      expect_last(last_error_value(CAUSE_FREE, next_tag), $sformatf("hold %0d: LAST_ERROR loaded after the clear", hold));
      write_register(REG_LAST_ERROR, 32'hFFFF_FFFF);
      expect_last(cleared_value(CAUSE_FREE, next_tag), $sformatf("hold %0d: LAST_ERROR cleared by ffffffff", hold));
      expect_errors("clear_write_one", cleared_value(CAUSE_FREE, next_tag), cleared_value(CAUSE_FREE, next_tag));
    end
    set_ctrl(0);
  endtask

  // A write of LAST_ERROR with bit 31 clear changes nothing, so with ERROR_HOLD the valid bit still holds
  task automatic clear_write_zero();
    int tag;
    int other;
    bit [31:0] patterns [3];
    sub_case("clear_write_zero");
    patterns = '{32'h0000_0000, 32'h7FFF_FFFF, 32'h0000_5123};
    for (int hold = 0; hold < 2; hold++) begin
      set_ctrl(hold);
      clear_last();
      free_error(1, 3, tag);
      foreach (patterns[index]) begin
        write_register(REG_LAST_ERROR, patterns[index]);
        expect_last(last_error_value(CAUSE_FREE, tag), $sformatf("hold %0d: LAST_ERROR after a write of %08x", hold,
                                                                  patterns[index]));
      end
      free_error(3, 6, other);
      expect_last(last_error_value(CAUSE_FREE, hold ? tag : other),
                  $sformatf("hold %0d: LAST_ERROR after writes with bit 31 clear and one more error", hold));
      clear_last();
      write_register(REG_LAST_ERROR, 32'h7FFF_FFFF);
      expect_last(cleared_value(CAUSE_FREE, hold ? tag : other),
                  $sformatf("hold %0d: LAST_ERROR cleared, then written with bit 31 clear", hold));
      expect_errors("clear_write_zero", cleared_value(CAUSE_FREE, hold ? tag : other),
                    cleared_value(CAUSE_FREE, hold ? tag : other));
    end
    set_ctrl(0);
  endtask

  // With ERROR_HOLD, events of every cause are counted while LAST_ERROR keeps the first since the clear
  task automatic hold_keeps_first();
    int first_tag;
    int tag;
    int low_tag;
    int high_tag;
    int serial;
    int parent_tag;
    bit [63:0] word;
    sub_case("hold_keeps_first");

    // Valid set before ERROR_HOLD is, so the error from then is kept
    set_ctrl(0);
    free_error(2, 1, first_tag);
    set_ctrl(1);
    hold_parent(flow_in(0, 80), 3, serial);
    parent_tag = model.parents[serial].tag;
    word = unit_word(serial, 0, 4'h1, 14'd10);
    word[13:12] = 2'b01;
    void'(send(word, 0, cycle + 1));
    void'(send(unit_word(serial, 3, 4'h1, 14'd10), 1, cycle + 1));
    void'(send(unit_word(serial, 0, 4'h1, 14'd10), 2, cycle + 1));
    void'(send(unit_word(serial, 0, 4'h2, 14'd10), 2, cycle + 2));
    void'(send(zero_word(serial, 1, 4'h2), 3, cycle + 4));
    void'(send(unit_word(serial, 1, 4'hA, 14'd10), 4, cycle + 5));
    expected_errors[CAUSE_COUNT]++;
    expected_errors[CAUSE_RANGE]++;
    expected_errors[CAUSE_REPEAT]++;
    expected_errors[CAUSE_RESERVED] += 2;
    wait_ports_idle();
    step(30);
    expect_errors("hold_keeps_first, causes 2, 3, 4 and 6", last_error_value(CAUSE_FREE, first_tag),
                  last_error_value(CAUSE_FREE, first_tag));
    void'(send(unit_word(serial, 1, 4'h0, 14'd20), 5, cycle + 1));
    void'(send(unit_word(serial, 2, 4'h0, 14'd30), 5, cycle + 2));
    wait_release(serial, 300);
    expect_summary(serial, 4'h1, "hold_keeps_first");
    two_slice_error(0, 3, low_tag, high_tag);
    timeout_error(1, tag);
    expect_errors("hold_keeps_first, causes 1 and 5", last_error_value(CAUSE_FREE, first_tag),
                  last_error_value(CAUSE_FREE, first_tag));

    // Cleared: the first event loads, here the lower slice of two in one cycle, and stays
    clear_last();
    expect_last(cleared_value(CAUSE_FREE, first_tag), "hold_keeps_first: LAST_ERROR cleared");
    two_slice_error(1, 3, low_tag, high_tag);
    expect_last(last_error_value(CAUSE_FREE, low_tag), "hold_keeps_first: LAST_ERROR after two slices in one cycle");
    free_error(0, 7, tag);
    timeout_error(2, tag);
    expect_errors("hold_keeps_first after the clear", last_error_value(CAUSE_FREE, low_tag),
                  last_error_value(CAUSE_FREE, low_tag));

    // The head timeout is held like any other, and loads like any other after a clear
    clear_last();
    timeout_error(3, tag);
    free_error(0, 4, first_tag);
    expect_errors("hold_keeps_first, a timeout first", last_error_value(CAUSE_TIMEOUT, tag),
                  last_error_value(CAUSE_TIMEOUT, tag));
    set_ctrl(0);
  endtask

  // One trial of a sweep: an error sent delay cycles after a cfg_clk edge and a register write raised at the next
  // one, which the core performs a few cycles later. Gives the error's core cycle less the write's, as the
  // registers' ports show them.
  task automatic write_beside_error(input bit [15:0] address, input bit [31:0] data, input int delay, input int tag,
                                    output int order, output longint distance);
    order = -2;
    distance = 0;
    error_seen_at.delete();
    error_seen_slices.delete();
    write_seen_at = -1;
    @(posedge cfg_clk);
    fork
      write_register(address, data);
      begin
        step(delay);
        void'(send(free_word(tag, 4'h3), 2, cycle + 1));
      end
    join
    step(30);
    expected_errors[CAUSE_FREE]++;
`ifdef ROU_EXTRA_PORTS_ONLY
    order = -1;
`else
    if (write_seen_at < 0 || write_seen_address != address || write_seen_data != data) begin
      note($sformatf("no write of %08x to %04x seen at the registers", data, address));
    end else if (error_seen_at.size() != 1) begin
      note($sformatf("%0d error events seen at the registers, one sent", error_seen_at.size()));
    end else begin
      distance = error_seen_at[0] - write_seen_at;
      order = distance < 0 ? 0 : distance == 0 ? 1 : 2;
    end
`endif
  endtask

  // LAST_ERROR must read one of two values, as a trial whose order is not probed may give either; returns it
  task automatic expect_last_either(input bit [31:0] first, input bit [31:0] second, input string name,
                                    output bit [31:0] value);
    read_register(REG_LAST_ERROR, value);
    if (value !== first && value !== second) begin
      note($sformatf("%s reads %08x, expected %08x or %08x", name, value, first, second));
    end
  endtask

  // An error event in the core cycle of a clear sets valid and loads that error, with ERROR_HOLD clear or set.
  // The clear's core cycle follows cfg_clk, which is asynchronous, so each trial starts at a cfg_clk edge and
  // sends the error one cycle later than the trial before. Each trial is judged by the order that the probes
  // found, and the sweep must find the same cycle.
  task automatic error_in_clear_cycle();
    int counts [1:6];
    bit [31:0] last;
    int previous_tag;
    int tag;
    int order;
    longint distance;
    int found [3];
    bit [31:0] expected;
    string orders [3];
    sub_case("error_in_clear_cycle");
    orders = '{"before", "in", "after"};
    for (int hold = 0; hold < 2; hold++) begin
      set_ctrl(hold);
      found = '{0, 0, 0};
      for (int round = 0; round < 3; round++) begin
        for (int delay = 4; delay < 20; delay++) begin
          // With ERROR_HOLD the earlier error is kept, unless the clear comes first
          clear_last();
          free_error(0, 1, previous_tag);
          tag = free_tag_in(1, -1);
          write_beside_error(REG_LAST_ERROR, 32'h8000_0000, delay, tag, order, distance);
          if (order == -1) begin
            expect_last_either(cleared_value(CAUSE_FREE, hold ? previous_tag : tag), last_error_value(CAUSE_FREE, tag),
                               $sformatf("error_in_clear_cycle hold %0d: order not probed", hold), expected);
            continue;
          end
          if (order < 0) begin
            continue;
          end
          found[order]++;
          expected = order == 0 ? cleared_value(CAUSE_FREE, hold ? previous_tag : tag) : last_error_value(CAUSE_FREE, tag);
          expect_last(expected, $sformatf("error_in_clear_cycle hold %0d: error %s the clear's cycle (%0d)", hold,
                                          orders[order], distance));
        end
      end
      $display("  hold %0d: error before the clear's cycle in %0d trials, in it in %0d, after it in %0d", hold, found[0],
               found[1], found[2]);
`ifdef ROU_EXTRA_PORTS_ONLY
      $display("  hold %0d: the order of each trial was not probed (ports only)", hold);
`else
      for (int index = 0; index < 3; index++) begin
        if (found[index] == 0) begin
          note($sformatf("error_in_clear_cycle hold %0d: no trial with the error %s the clear's cycle", hold,
                         orders[index]));
        end
      end
`endif
    end
    set_ctrl(0);
    read_errors(counts, last);
    compare_counts(counts, "error_in_clear_cycle");
  endtask

  // A write of ERROR_HOLD takes effect at the edge that performs it, so an error in that cycle is judged with the
  // old value. Swept as above, from 0 to 1 and from 1 to 0, with the valid bit set by an earlier error.
  task automatic hold_written_with_error();
    int previous_tag;
    int tag;
    int next_tag;
    int order;
    longint distance;
    int found [3];
    bit old_hold;
    bit judged_hold;
    bit [31:0] expected;
    string orders [3];
    sub_case("hold_written_with_error");
    orders = '{"before", "in", "after"};
    for (int direction = 0; direction < 2; direction++) begin
      old_hold = direction;
      found = '{0, 0, 0};
      for (int round = 0; round < 3; round++) begin
        for (int delay = 4; delay < 20; delay++) begin
          set_ctrl(old_hold);
          clear_last();
          free_error(0, 1, previous_tag);
          tag = free_tag_in(1, -1);
          write_beside_error(REG_CTRL, {30'h0, !old_hold, 1'b1}, delay, tag, order, distance);
          if (order == -1) begin
            expect_last_either(last_error_value(CAUSE_FREE, previous_tag), last_error_value(CAUSE_FREE, tag),
                               $sformatf("hold_written_with_error %0d to %0d: order not probed", old_hold, !old_hold),
                               expected);
          end else if (order < 0) begin
            continue;
          end else begin
            found[order]++;
            judged_hold = order == 2 ? !old_hold : old_hold;
            expected = judged_hold ? last_error_value(CAUSE_FREE, previous_tag) : last_error_value(CAUSE_FREE, tag);
            expect_last(expected, $sformatf("hold_written_with_error %0d to %0d: error %s the write's cycle (%0d)",
                                            old_hold, !old_hold, orders[order], distance));
          end

          // The next error meets the new value
          free_error(2, 3, next_tag);
          expect_last(old_hold ? last_error_value(CAUSE_FREE, next_tag) : expected,
                      $sformatf("hold_written_with_error %0d to %0d: the error after", old_hold, !old_hold));
        end
      end
      $display("  ERROR_HOLD %0d to %0d: error before the write's cycle in %0d trials, in it in %0d, after it in %0d",
               old_hold, !old_hold, found[0], found[1], found[2]);
`ifdef ROU_EXTRA_PORTS_ONLY
      $display("  ERROR_HOLD %0d to %0d: the order of each trial was not probed (ports only)", old_hold, !old_hold);
`else
      for (int index = 0; index < 3; index++) begin
        if (found[index] == 0) begin
          note($sformatf("hold_written_with_error %0d to %0d: no trial with the error %s the write's cycle", old_hold,
                         !old_hold, orders[index]));
        end
      end
`endif
    end
    set_ctrl(0);
  endtask

  // With ERROR_HOLD clear, LAST_ERROR takes every event as in release 1.4, also right after the hold is dropped
  task automatic hold_off_as_before();
    int first_tag;
    int tag;
    int low_tag;
    int high_tag;
    sub_case("hold_off_as_before");
    set_ctrl(1);
    clear_last();
    free_error(0, 0, first_tag);
    free_error(1, 1, tag);
    expect_last(last_error_value(CAUSE_FREE, first_tag), "hold_off_as_before: held first");
    set_ctrl(0);
    expect_last(last_error_value(CAUSE_FREE, first_tag), "hold_off_as_before: ERROR_HOLD cleared");
    for (int slice = 0; slice < 4; slice++) begin
      free_error(slice, 7 - slice, tag);
      expect_last(last_error_value(CAUSE_FREE, tag), $sformatf("hold_off_as_before: error in slice %0d", slice));
    end
    two_slice_error(0, 2, low_tag, high_tag);
    expect_last(last_error_value(CAUSE_FREE, low_tag), "hold_off_as_before: two slices in one cycle");
    timeout_error(2, tag);
    expect_last(last_error_value(CAUSE_TIMEOUT, tag), "hold_off_as_before: head timeout");
    clear_last();
    expect_last(cleared_value(CAUSE_TIMEOUT, tag), "hold_off_as_before: cleared");
    free_error(3, 2, tag);
    free_error(1, 4, tag);
    expect_errors("hold_off_as_before", last_error_value(CAUSE_FREE, tag), last_error_value(CAUSE_FREE, tag));
  endtask

  // Closing checks: nothing held, every counter as counted
  task automatic finish_checks();
    int counts [1:6];
    bit [31:0] last;
    model.context_name = $sformatf("%s end", test_name);
    wait_ports_idle();
    step(60);
    model.end_check();
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(REG_PARENTS_IN_USE + 16'(4 * slice), 0, $sformatf("PARENTS_IN_USE_%0d", slice));
    end
    read_errors(counts, last);
    compare_counts(counts, "end");
    $display("  %0d dispatches, %0d releases, errors by cause 1 to 6: %0d %0d %0d %0d %0d %0d", model.dispatch_count,
             model.release_count, expected_errors[1], expected_errors[2], expected_errors[3], expected_errors[4],
             expected_errors[5], expected_errors[6]);
  endtask

  // Runs

  task automatic run_selected();
    bit known;
    known = 0;
    if (test_name == "merge_drain" || test_name == "all") begin
      used_rows();
      reserved_in_merge_drain();
      reserved_beside_neighbour();
      late_reserved_after_reuse();
      known = 1;
    end
    if (test_name == "repeat_behind" || test_name == "all") begin
      repeat_behind_unit();
      reserved_at_one_edge();
      known = 1;
    end
    if (test_name == "timeout_errors" || test_name == "all") begin
      timeout_bursts();
      reserved_in_timeout_drain();
      known = 1;
    end
    if (test_name == "timeout_reuse" || test_name == "all") begin
      timeout_reuse();
      known = 1;
    end
    if (test_name == "malformed" || test_name == "all") begin
      zero_length_alone();
      zero_length_last_unit();
      zero_length_repeat();
      zero_length_reserved();
      zero_length_lower_causes();
      reserved_in_timeout_drain(1);
      zero_length_at_one_edge();
      known = 1;
    end
    if (test_name == "error_hold" || test_name == "all") begin
      hold_readback();
      clear_write_one();
      clear_write_zero();
      hold_keeps_first();
      error_in_clear_cycle();
      hold_written_with_error();
      hold_off_as_before();
      known = 1;
    end
    if (!known) begin
      note($sformatf("unknown test %s", test_name));
    end
  endtask

  task automatic report_and_finish();
    $display("FIGURE cycles %0d", cycle);
    if (model.mismatches == 0 && assertion_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d assertion failures in %s", model.mismatches, assertion_failures, test_name);
      $error("extra bench %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new(FLOWS_PER_SLICE);
    model.context_name = test_name;
    $display("TEST %s seed %0d", test_name, seed);

    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    disp_valid = 1'b0;
    disp_data = '0;
    cmp_valid = 8'h00;
    for (int port = 0; port < 8; port++) begin
      cmp_data[port] = '0;
      presenting[port] = 0;
    end
    rel_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    live_from = 0;
    judged = 0;
    cfg_judged = 0;
    next_serial = 0;
    next_item = 0;
    disp_pending = 0;
    disp_word = '0;
    hold_tag = -1;
    held_on_tag = -1;
    unit_port = -1;
    unit_delay = 0;
    last_ack_cycle = 0;
    probe_edge = 0;
    write_seen_at = -1;
    for (int cause = 1; cause <= 6; cause++) begin
      expected_errors[cause] = 0;
    end

    power_on();
    run_selected();
    finish_checks();
    report_and_finish();
  end

  // Watchdog
  initial begin
    @(posedge core_clk);
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge core_clk);
    end
    note($sformatf("watchdog: %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    report_and_finish();
  end

endmodule
