// Self-checking testbench of rou_top
`include "rou_config.vh"

module rou_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rou_ref_pkg::*;

  localparam int FLOWS_PER_SLICE = `ROU_FLOWS_PER_SLICE;

  // Register map
  localparam bit [15:0] REG_CTRL = 16'h0000;
  localparam bit [15:0] REG_HEAD_TIMEOUT = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_CONFIG = 16'h000C;
  localparam bit [15:0] REG_ERR_FREE = 16'h0010;
  localparam bit [15:0] REG_ERR_REPEAT = 16'h001C;
  localparam bit [15:0] REG_LAST_ERROR = 16'h0024;
  localparam bit [15:0] REG_ERR_STATUS = 16'h0028;
  localparam bit [15:0] REG_PARENTS_IN_USE = 16'h0030;
  localparam bit [15:0] REG_DISPATCH_COUNT = 16'h0040;
  localparam bit [15:0] REG_COMPLETION_COUNT = 16'h0044;
  localparam bit [15:0] REG_RELEASE_COUNT = 16'h0064;

  // Flow choice
  localparam int FLOW_RANGE = 0;
  localparam int FLOW_BALANCED = 1;
  localparam int FLOW_HOT = 2;
  localparam int FLOW_FEW = 3;
  localparam int FLOW_LEAST = 4;

  // What happens to a parent's units once its tag is back
  localparam int PLAN_NORMAL = 0;
  localparam int PLAN_HOLD = 1;
  localparam int PLAN_FIRST_NOW = 2;
  localparam int PLAN_LOSE_LAST = 3;
  localparam int PLAN_REPEAT = 4;
  localparam int PLAN_BAD_COUNT = 5;
  localparam int PLAN_RANGE = 6;
  localparam int PLAN_SAME_CYCLE = 7;
  localparam int PLAN_TAG_CYCLE = 8;
  localparam int PLAN_ONE_PORT = 9;
  localparam int PLAN_RESERVED_LAST = 10;

  localparam int REL_ALWAYS = 0;
  localparam int REL_RANDOM = 1;
  localparam int REL_LOW = 2;

  localparam int SCAN_DEPTH = 24;
  localparam int LIVE_DELAY = 24;
  localparam int READY_QUIET = 17;
  localparam int CFG_LIMIT = 120;
  localparam int TIMEOUT_DRAIN = 40;
  localparam int LATENCY_LIMIT = 16;
  localparam int CORE_RESET_CYCLES = 8;
  localparam real CFG_RESET_NS = 40.0;
  localparam longint WATCHDOG_CYCLES = 150000;

  // A cause 6 taken at a port reaches ERR_STATUS_COUNT within this many cycles, also behind
  // a full crossbar, so a live read must include every one taken this long before cfg_req rose
  localparam int ERROR_SETTLE = 96;

  typedef struct packed {
    longint not_before;
    logic [63:0] word;
    int port;
    int serial;
    bit again;
  } completion_item_t;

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

  // Run settings
  real period_ns = 1.111;
  real cfg_period_ns = 10.0;
  real cfg_phase_ns;
  int seed = 1;
  string test_name = "workload";

  // cfg_clk starts at a phase taken from the seed and drifts against core_clk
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
    cfg_phase_ns = 0.35 + ((phase_seed * 7919) % 9000) / 1000.0;
    cfg_clk = 1'b0;
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  rou_ref_model model;

  // Bench state
  longint cycle;
  bit reset_seen;
  bit cfg_reset_seen;
  bit judged;
  bit judged_before_reset;
  int reset_edges;
  longint live_from;
  longint quiet_until;
  int core_resets;
  int assertion_failures;

  // Traffic generator
  bit gen_on;
  int dispatch_percent;
  int flow_mode;
  int slice_mask;
  int index_low;
  int index_high;
  int hot_flow;
  int hot_percent;
  int few_flows [$];
  int count_fixed;
  int delay_max;
  int default_plan;
  int error_percent;
  int reserved_percent;
  bit completions_paused;
  bit [7:0] port_enable;
  bit port_affinity;
  int rel_mode;
  int rel_percent;
  int next_serial;
  int balanced_order [4];
  int balanced_index;

  bit disp_pending;
  bit [143:0] disp_word;
  int disp_plan;
  bit [143:0] dispatch_queue [$];
  int dispatch_queue_plan [$];
  longint dispatch_queue_time [$];

  int plan_of [int];
  int watch_tag;
  int watch_serial;
  bit tag_cycle_sent [int];
  bit [63:0] lost_word [int];
  completion_item_t pool [4][$];
  bit presenting [8];
  completion_item_t presented [8];

  // Per-parent events for directed checks
  longint tag_edge [int];
  longint unit_edge [int];
  longint release_edge [int];
  longint release_valid_edge [int];
  bit [21:0] release_info [int];
  longint presented_edge [int];
  longint accept_edges [int][$];
  int accept_ports [int][$];
  longint port_accept_edge [8];

  // Descriptor writes and release reads by edge, valid while rel_ready stays high
  bit count_meets;
  int write_bank_at [longint];
  int read_bank_at [longint];
  int bank_meets;

  // Measurement windows
  bit measure_completions;
  longint waiting_cycles [4];
  longint accepted_in_window [4];
  bit measure_releases;
  longint release_wait_cycles;
  longint releases_in_window;
  longint releases_total;
  longint rel_valid_since;
  bit rel_valid_before;

  // Register port state
  int cfg_phase;
  bit cfg_abort;
  longint last_ack_cycle;
  bit enable_off_known;
  int head_timeout_value;
  longint enable_off_from;
  bit cfg_at_once;
  longint request_count;
  longint ack_count;
  int status_errors_at [ERROR_SETTLE];
  longint request_cycle;
  bit error_hold_set;
  int zero_length_resends;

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
    .cfg_judged     (reset_seen && cfg_reset_seen),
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

  // Stimulus words

  function automatic int flow_in(int slice, int index);
    return (index << 2) | slice;
  endfunction

  function automatic int pick_flow();
    int slice;
    int choices [$];
    case (flow_mode)
      FLOW_BALANCED: begin
        if (balanced_index == 0) begin
          for (int position = 0; position < 4; position++) begin
            balanced_order[position] = position;
          end
          for (int position = 3; position > 0; position--) begin
            int other;
            int held;
            other = random_below(position + 1);
            held = balanced_order[position];
            balanced_order[position] = balanced_order[other];
            balanced_order[other] = held;
          end
        end
        slice = balanced_order[balanced_index];
        balanced_index = (balanced_index + 1) % 4;
        return flow_in(slice, index_low + random_below(index_high - index_low + 1));
      end
      FLOW_HOT: begin
        if (random_below(100) < hot_percent) begin
          return hot_flow;
        end
        return random_below(model.order_flows());
      end
      FLOW_FEW: begin
        return few_flows[random_below(few_flows.size())];
      end
      FLOW_LEAST: begin
        // The slice holding the fewest parents, so that every slice fills alike
        slice = random_below(4);
        for (int candidate = 0; candidate < 4; candidate++) begin
          if (model.unreleased[candidate] < model.unreleased[slice]) begin
            slice = candidate;
          end
        end
        return flow_in(slice, index_low + random_below(index_high - index_low + 1));
      end
      default: begin
        for (int candidate = 0; candidate < 4; candidate++) begin
          if (slice_mask[candidate]) begin
            choices.push_back(candidate);
          end
        end
        slice = choices[random_below(choices.size())];
        return flow_in(slice, index_low + random_below(index_high - index_low + 1));
      end
    endcase
  endfunction

  function automatic bit [143:0] dispatch_word(int order_flow, int count);
    bit [13:0] flow_id;
    bit [95:0] payload;
    next_serial++;
    flow_id = model.flow_id_for(order_flow, 14'($urandom));
    payload = {$urandom, $urandom, $urandom};
    return {2'(count - 1), flow_id, payload, 32'(next_serial)};
  endfunction

  function automatic int pick_plan(int count);
    int choice;
    if (error_percent > 0 && random_below(100) < error_percent) begin
      // Lose units only while a short head timeout will recover them
      choice = random_below(head_timeout_value != 0 && head_timeout_value < 1000 ? 5 : 3);
      if (choice == 3) begin
        return PLAN_LOSE_LAST;
      end
      if (choice == 4) begin
        return PLAN_RESERVED_LAST;
      end
      if (choice == 0) begin
        return count > 1 ? PLAN_REPEAT : PLAN_BAD_COUNT;
      end
      if (choice == 1) begin
        return PLAN_BAD_COUNT;
      end
      return count < 4 ? PLAN_RANGE : PLAN_BAD_COUNT;
    end
    return default_plan;
  endfunction

  function automatic bit [63:0] status_word(rou_parent parent, int unit, bit [3:0] status);
    bit [31:0] handle;
    bit [13:0] length;
    handle = {4'($urandom), 26'(parent.serial), 2'(unit)};
    length = 14'($urandom);
    return {handle, length, status, 2'(parent.count - 1), 2'(unit), 10'(parent.tag)};
  endfunction

  // A status drawn on the reserved bit is sent as 0, so that the draws, and with them the traffic, stay those
  // of release 1.2
  function automatic bit [63:0] unit_word(rou_parent parent, int unit);
    bit [31:0] handle;
    bit [13:0] length;
    bit [3:0] status;
    handle = {4'($urandom), 26'(parent.serial), 2'(unit)};
    length = 14'($urandom);
    status = (random_below(4) == 0) ? 4'(1 << random_below(4)) & 4'h7 : 4'h0;
    return {handle, length, status, 2'(parent.count - 1), 2'(unit), 10'(parent.tag)};
  endfunction

  // Bit 17 set, with any status below it
  function automatic bit [63:0] reserved_word(rou_parent parent, int unit);
    return status_word(parent, unit, {1'b1, 3'($urandom)});
  endfunction

  // A unit whose drawn length is zero is dropped as malformed, and is sent again with a length unless the
  // word was made malformed on purpose (again clear)
  function automatic void add_item(bit [63:0] word, longint not_before, int port, int serial, bit again = 1);
    completion_item_t item;
    item.not_before = not_before;
    item.word = word;
    item.port = port;
    item.serial = serial;
    item.again = again;
    pool[word[9:8]].push_back(item);
  endfunction

  // Units of a parent in a random order
  function automatic void shuffled_units(int count, ref int order [4]);
    for (int unit = 0; unit < 4; unit++) begin
      order[unit] = unit;
    end
    for (int position = count - 1; position > 0; position--) begin
      int other;
      int held;
      other = random_below(position + 1);
      held = order[position];
      order[position] = order[other];
      order[other] = held;
    end
  endfunction

  // Completions of a parent whose tag came back at this edge
  function automatic void schedule_units(int serial);
    rou_parent parent;
    int plan;
    int order [4];
    int port;
    longint start;
    bit [63:0] word;
    parent = model.parents[serial];
    plan = plan_of.exists(serial) ? plan_of[serial] : PLAN_NORMAL;
    if (watch_tag >= 0 && parent.tag == watch_tag && watch_serial < 0) begin
      watch_serial = serial;
      plan = PLAN_HOLD;
    end
    shuffled_units(parent.count, order);
    case (plan)
      PLAN_HOLD: begin
      end
      PLAN_TAG_CYCLE: begin
        // Unit 0 went out in the tag's own cycle unless its port was busy
        if (!tag_cycle_sent.exists(serial)) begin
          add_item(unit_word(parent, 0), cycle, serial % 8, serial);
        end
        for (int unit = 1; unit < parent.count; unit++) begin
          add_item(unit_word(parent, unit), cycle + 1 + random_below(delay_max + 1), -1, serial);
        end
      end
      PLAN_FIRST_NOW: begin
        port = serial % 8;
        add_item(unit_word(parent, order[0]), cycle, port, serial);
        for (int position = 1; position < parent.count; position++) begin
          add_item(unit_word(parent, order[position]), cycle + 1 + random_below(delay_max + 1), -1, serial);
        end
      end
      PLAN_LOSE_LAST: begin
        for (int unit = 0; unit < parent.count - 1; unit++) begin
          add_item(unit_word(parent, unit), cycle + random_below(delay_max + 1), -1, serial);
        end
        lost_word[serial] = unit_word(parent, parent.count - 1);
      end
      PLAN_RESERVED_LAST: begin
        port = random_below(8);
        for (int unit = 0; unit < parent.count - 1; unit++) begin
          add_item(unit_word(parent, unit), cycle + random_below(delay_max + 1), -1, serial);
        end
        add_item(reserved_word(parent, parent.count - 1), cycle + random_below(delay_max + 1), port, serial);
        lost_word[serial] = unit_word(parent, parent.count - 1);
      end
      PLAN_REPEAT, PLAN_BAD_COUNT, PLAN_RANGE: begin
        // One port keeps the injected word ahead of the parent's last unit
        port = random_below(8);
        start = cycle + random_below(delay_max + 1);
        for (int position = 0; position < parent.count - 1; position++) begin
          add_item(unit_word(parent, order[position]), start, port, serial);
        end
        if (plan == PLAN_REPEAT) begin
          word = unit_word(parent, order[0]);
          word[63] = ~word[63];
        end else if (plan == PLAN_RANGE) begin
          word = unit_word(parent, parent.count + random_below(4 - parent.count));
        end else begin
          word = unit_word(parent, random_below(2) ? order[0] : 3);
          word[13:12] = 2'(parent.count - 1 + 1 + random_below(3));
          word[63] = ~word[63];
        end
        if (random_below(2) == 0) begin
          word[17] = 1'b1;
        end
        if (word[62]) begin
          word[31:18] = 14'd0;
        end
        add_item(word, start, port, serial, 0);
        add_item(unit_word(parent, order[parent.count - 1]), start, port, serial);
      end
      PLAN_SAME_CYCLE: begin
        port = random_below(8);
        for (int position = 0; position < parent.count; position++) begin
          add_item(unit_word(parent, order[position]), cycle + 1, (port + position) % 8, serial);
        end
      end
      PLAN_ONE_PORT: begin
        port = random_below(8);
        for (int position = 0; position < parent.count; position++) begin
          add_item(unit_word(parent, order[position]), cycle + 1, port, serial);
        end
      end
      default: begin
        for (int position = 0; position < parent.count; position++) begin
          start = cycle + random_below(delay_max + 1);
          if (reserved_percent > 0 && random_below(100) < reserved_percent) begin
            // The unit sent again well formed, on the same port so that it stays behind. Two random handle
            // bits of the malformed copy choose bit 17 (half), a zero length, or both.
            port = random_below(8);
            word = reserved_word(parent, order[position]);
            if (word[61:60] == 2'b00) begin
              word[17] = 1'b0;
            end
            if (!word[61]) begin
              word[31:18] = 14'd0;
            end
            add_item(word, start, port, serial, 0);
            add_item(unit_word(parent, order[position]), start, port, serial);
          end else begin
            add_item(unit_word(parent, order[position]), start, -1, serial);
          end
        end
      end
    endcase
  endfunction

  // Port drivers and monitors, one pass per core_clk edge

  function automatic bit slice_waiting(int slice);
    int depth;
    for (int port = 0; port < 8; port++) begin
      if (presenting[port] && presented[port].word[9:8] == 2'(slice)) begin
        return 1;
      end
    end
    depth = pool[slice].size() < 4 ? pool[slice].size() : 4;
    for (int index = 0; index < depth; index++) begin
      if (pool[slice][index].not_before <= cycle) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit pick_item(int port);
    int first;
    int slice;
    int depth;
    completion_item_t item;
    first = random_below(4);
    for (int step = 0; step < 4; step++) begin
      slice = (first + step) % 4;
      if (port_affinity && slice != port % 4) begin
        continue;
      end
      depth = pool[slice].size() < SCAN_DEPTH ? pool[slice].size() : SCAN_DEPTH;
      for (int index = 0; index < depth; index++) begin
        item = pool[slice][index];
        if (item.not_before <= cycle && (item.port < 0 || item.port == port)) begin
          pool[slice].delete(index);
          presented[port] = item;
          presenting[port] = 1;
          if (!presented_edge.exists(item.serial)) begin
            presented_edge[item.serial] = cycle + 1;
          end
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void drive_inputs();
    int first;
    int port;
    bit [7:0] valid_next;

    // Dispatch
    if (!disp_pending) begin
      if (dispatch_queue.size() > 0 && dispatch_queue_time[0] <= cycle) begin
        disp_word = dispatch_queue.pop_front();
        disp_plan = dispatch_queue_plan.pop_front();
        void'(dispatch_queue_time.pop_front());
        disp_pending = 1;
      end else if (gen_on && random_below(100) < dispatch_percent) begin
        int count;
        count = count_fixed > 0 ? count_fixed : 1 + random_below(4);
        disp_word = dispatch_word(pick_flow(), count);
        disp_plan = pick_plan(count);
        disp_pending = 1;
      end
    end
    disp_valid <= disp_pending;
    disp_data <= disp_word;

    // Completions
    first = random_below(8);
    for (int step = 0; step < 8; step++) begin
      port = (first + step) % 8;
      if (!presenting[port] && port_enable[port] && !completions_paused) begin
        void'(pick_item(port));
      end
    end
    for (int index = 0; index < 8; index++) begin
      valid_next[index] = presenting[index];
      cmp_data[index] <= presented[index].word;
    end
    cmp_valid <= valid_next;

    // Release sink
    case (rel_mode)
      REL_LOW: rel_ready <= 1'b0;
      REL_RANDOM: rel_ready <= random_below(100) < rel_percent;
      default: rel_ready <= 1'b1;
    endcase
  endfunction

  function automatic void flush_for_reset();
    model.reset_state();
    for (int slice = 0; slice < 4; slice++) begin
      pool[slice].delete();
    end
    for (int port = 0; port < 8; port++) begin
      presenting[port] = 0;
    end
    disp_pending = 0;
    dispatch_queue.delete();
    dispatch_queue_plan.delete();
    dispatch_queue_time.delete();
    plan_of.delete();
    tag_cycle_sent.delete();
    lost_word.delete();
    enable_off_known = 1;
    enable_off_from = cycle;
    head_timeout_value = 0;
    for (int index = 0; index < ERROR_SETTLE; index++) begin
      status_errors_at[index] = 0;
    end
    core_resets++;
  endfunction

  // With rel_ready high throughout, a descriptor is written the edge before its tag returns and read
  // two edges before its release is taken
  function automatic void note_bank(ref int mine [longint], ref int other [longint], input longint at, input int bank);
    mine[at] = bank;
    if (other.exists(at) && other[at] == bank) begin
      bank_meets++;
    end
  endfunction

  function automatic void take_release();
    int serial;
    if ($isunknown(rel_data) || $isunknown(rel_info)) begin
      note($sformatf("release at edge %0d carries unknown bits", cycle));
    end
    serial = int'(rel_data[31:0]);
    if (count_meets && model.parents.exists(serial) && model.parents[serial].tag >= 0) begin
      note_bank(read_bank_at, write_bank_at, cycle - 2, model.parents[serial].tag & 3);
    end
    model.release_seen(rel_data, rel_info, cycle);
    release_edge[serial] = cycle;
    release_info[serial] = rel_info;
    release_valid_edge[serial] = rel_valid_since;
    releases_total++;
  endfunction

  function automatic void bench_edge();
    int serial;
    int cause;
    bit waiting [4];
    bit release_taken;

    // Core reset: nothing may be accepted, then the outputs go quiet
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges == 1) begin
        judged_before_reset = judged;
      end
      judged = 0;
      if (reset_edges <= 2 && judged_before_reset) begin
        // A release or tag still presented in the first two edges counts
        if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
          take_release();
        end
        void'(model.tag_step(disp_tag_valid === 1'b1, disp_tag, cycle));
      end
      if (reset_edges == 2) begin
        flush_for_reset();
      end
      if (reset_edges >= 3 && (rel_valid !== 1'b0 || disp_tag_valid !== 1'b0)) begin
        note($sformatf("rel_valid %b or disp_tag_valid %b during core reset at edge %0d", rel_valid, disp_tag_valid, cycle));
      end
      if (disp_ready !== 1'b0 || cmp_ready !== 8'h00) begin
        note($sformatf("disp_ready %b cmp_ready %b during core reset at edge %0d", disp_ready, cmp_ready, cycle));
      end

      // Offer words that must not be taken
      disp_valid <= 1'($urandom);
      disp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      cmp_valid <= 8'($urandom);
      rel_ready <= 1'($urandom);
      live_from = cycle + LIVE_DELAY + 1;
      quiet_until = cycle + READY_QUIET + 1;
      cycle++;
      return;
    end
    if (reset_edges > 0) begin
      if (reset_edges < 2) begin
        flush_for_reset();
      end
      reset_edges = 0;
      disp_valid <= 1'b0;
      cmp_valid <= 8'h00;
      rel_ready <= 1'b1;
    end
    if (!reset_seen) begin
      cycle++;
      return;
    end
    if (cycle < live_from) begin
      judged = 0;
      if (cycle < quiet_until && (disp_ready !== 1'b0 || cmp_ready !== 8'h00)) begin
        note($sformatf("ready high %0d edges after core reset", cycle - (quiet_until - READY_QUIET - 1)));
      end
      if (rel_valid !== 1'b0 || disp_tag_valid !== 1'b0) begin
        note($sformatf("rel_valid or disp_tag_valid high while leaving core reset at edge %0d", cycle));
      end
      cycle++;
      return;
    end
    judged = 1;

    if ($isunknown({disp_ready, disp_tag_valid, cmp_ready, rel_valid})) begin
      note($sformatf("unknown control output at edge %0d", cycle));
    end

    // Ready only with two free parents in every slice, and never while disabled
    if (disp_ready === 1'b1) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (model.in_use_low(slice, cycle) > PARENTS_PER_SLICE - 2) begin
          note($sformatf("disp_ready high at edge %0d with at least %0d parents of slice %0d in use", cycle,
                         model.in_use_low(slice, cycle), slice));
        end
      end
      if (enable_off_known && cycle >= enable_off_from) begin
        note($sformatf("disp_ready high at edge %0d with CTRL.enable clear", cycle));
      end
    end
    model.start_edge();

    for (int slice = 0; slice < 4; slice++) begin
      waiting[slice] = slice_waiting(slice);
    end

    // Dispatch and tag
    if (disp_pending && disp_ready === 1'b1) begin
      model.dispatch(disp_word, cycle);
      plan_of[int'(disp_word[31:0])] = disp_plan;
      disp_pending = 0;
    end
    if (disp_tag_valid === 1'b1 && $isunknown(disp_tag)) begin
      note($sformatf("disp_tag unknown at edge %0d", cycle));
    end
    serial = model.tag_step(disp_tag_valid === 1'b1, disp_tag, cycle);
    if (serial >= 0) begin
      tag_edge[serial] = cycle;
      if (count_meets) begin
        note_bank(write_bank_at, read_bank_at, cycle - 1, int'(disp_tag[1:0]));
      end
      schedule_units(serial);
    end

    // Completions
    for (int port = 0; port < 8; port++) begin
      if (presenting[port] && cmp_ready[port] === 1'b1) begin
        cause = model.completion(port, presented[port].word, cycle);
        if (cause == CAUSE_RESERVED && presented[port].again && !presented[port].word[17]
            && presented[port].word[31:18] == 14'd0) begin
          add_item({presented[port].word[63:32], 14'd64, presented[port].word[17:0]}, cycle + 1, port,
                   presented[port].serial);
          zero_length_resends++;
        end
        unit_edge[presented[port].serial] = cycle;
        accept_edges[presented[port].serial].push_back(cycle);
        accept_ports[presented[port].serial].push_back(port);
        port_accept_edge[port] = cycle;
        presenting[port] = 0;
        if (measure_completions) begin
          accepted_in_window[presented[port].word[9:8]]++;
        end
      end
    end
    if (measure_completions) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (waiting[slice]) begin
          waiting_cycles[slice]++;
        end
      end
    end

    // Release
    if (rel_valid === 1'b1 && !rel_valid_before) begin
      rel_valid_since = cycle;
    end
    rel_valid_before = rel_valid === 1'b1;
    release_taken = rel_valid === 1'b1 && rel_ready === 1'b1;
    if (rel_ready !== 1'b1) begin
      model.last_stall_cycle = cycle;
    end
    // A cycle counts when the queue manager takes releases and the model knows one is waiting
    if (measure_releases && rel_ready === 1'b1 && model.release_waiting()) begin
      release_wait_cycles++;
      if (release_taken) begin
        releases_in_window++;
      end
    end
    if (release_taken) begin
      take_release();
      rel_valid_before = 0;
    end
    status_errors_at[cycle % ERROR_SETTLE] = model.error_low[CAUSE_RESERVED];

    drive_inputs();
    cycle++;
  endfunction

  always @(posedge core_clk) begin
    bench_edge();
  end

  // A completion presented while its tag is still on disp_tag, taken at the same edge as the tag
  always @(negedge core_clk) begin
    int serial;
    int port;
    rou_parent parent;
    completion_item_t item;
    if (judged && disp_tag_valid === 1'b1 && model.tag_wait_serial.size() > 0 && model.tag_wait_due[0] == cycle) begin
      serial = model.tag_wait_serial[0];
      port = serial % 8;
      if (plan_of.exists(serial) && plan_of[serial] == PLAN_TAG_CYCLE && !presenting[port] && port_enable[port]
          && !completions_paused) begin
        parent = model.parents[serial];
        item.not_before = cycle;
        item.word = {4'hC, 26'(serial), 2'b00, 14'($urandom), 4'h0, 2'(parent.count - 1), 2'b00, disp_tag};
        item.port = port;
        item.serial = serial;
        item.again = 1;
        presented[port] = item;
        presenting[port] = 1;
        presented_edge[serial] = cycle;
        tag_cycle_sent[serial] = 1;
        cmp_valid[port] <= 1'b1;
        cmp_data[port] <= item.word;
      end
    end
  end

  // Register port rules, judged at cfg_clk edges once both resets have been applied
  always @(posedge cfg_clk) begin
    if (reset_seen && cfg_reset_seen) begin
      if (cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
        if (cfg_ack !== 1'b0) begin
          note($sformatf("cfg_ack %b during a reset at %0t", cfg_ack, $realtime));
        end
      end else begin
        if ($isunknown(cfg_ack)) begin
          note($sformatf("cfg_ack unknown at %0t", $realtime));
        end else if (cfg_phase == 0 && cfg_ack === 1'b1) begin
          note($sformatf("cfg_ack high with no request at %0t", $realtime));
        end
      end
    end
  end

  // Register port master

  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data, output bit [31:0] read_data,
                            output bit acked, output realtime ack_time);
    int waited;
    acked = 0;
    read_data = 0;
    ack_time = 0;
    // At once: the request rises at the edge that saw the last acknowledge low
    if (!cfg_at_once) begin
      @(posedge cfg_clk);
    end
    cfg_at_once = 0;
    while (cfg_rst_n !== 1'b1) begin
      @(posedge cfg_clk);
    end
    cfg_abort = 0;
    cfg_phase = 1;
    request_cycle = cycle;
    request_count = counter_value(address, 0);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    waited = 0;
    while (!acked && !cfg_abort) begin
      @(posedge cfg_clk);
      if (cfg_abort) begin
        break;
      end
      if (cfg_ack === 1'b1) begin
        acked = 1;
        read_data = cfg_rdata;
        ack_time = $realtime;
        last_ack_cycle = cycle;
        ack_count = counter_value(address, 1);
        if ($isunknown(cfg_rdata) && !write) begin
          note($sformatf("cfg_rdata unknown for address %04x", address));
        end
      end else begin
        waited++;
        if (waited > CFG_LIMIT) begin
          note($sformatf("no acknowledge for the %s of address %04x", write ? "write" : "read", address));
          break;
        end
      end
    end
    if (!cfg_abort) begin
      cfg_req <= 1'b0;
      cfg_phase = 2;
    end
    if (acked) begin
      waited = 0;
      while (!cfg_abort) begin
        @(posedge cfg_clk);
        if (cfg_ack === 1'b0) begin
          break;
        end
        waited++;
        if (waited > CFG_LIMIT) begin
          note($sformatf("cfg_ack stays high after the access to %04x", address));
          break;
        end
      end
    end
    cfg_phase = 0;
  endtask

  task automatic cfg_write_register(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit acked;
    realtime ack_time;
    if (address == REG_CTRL && data[0]) begin
      enable_off_known = 0;
    end
    if (address == REG_HEAD_TIMEOUT) begin
      model.set_timeout(int'(data[30:0]));
      head_timeout_value = int'(data[30:0]);
    end
    cfg_access(1, address, data, unused, acked, ack_time);

    // ERROR_HOLD and the LAST_ERROR clear. A write the master did not see acknowledged may or may not
    // have been performed.
    if (address == REG_CTRL) begin
      model.error_hold_written(data[1], request_cycle, acked ? last_ack_cycle : cycle + ERROR_SETTLE);
    end
    if (address == REG_LAST_ERROR && data[31]) begin
      model.last_error_cleared(request_cycle, acked ? last_ack_cycle : cycle + ERROR_SETTLE);
    end
    if (address == REG_CTRL && !data[0] && acked) begin
      enable_off_known = 1;
      enable_off_from = last_ack_cycle;
    end
    if (address == REG_HEAD_TIMEOUT && acked) begin
      model.timeout_restarted(last_ack_cycle);
    end
  endtask

  task automatic cfg_read_register(input bit [15:0] address, output bit [31:0] data, output bit acked);
    realtime ack_time;
    cfg_access(0, address, 0, data, acked, ack_time);
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    bit acked;
    cfg_read_register(address, value, acked);
    if (acked && value !== expected) begin
      note($sformatf("%s (%04x) reads %08x, expected %08x", name, address, value, expected));
    end
  endtask

  // A counter read under traffic lies between its values at the start and the end of the access
  task automatic expect_counter_between(input bit [15:0] address, input longint low, input longint high, input string name);
    bit [31:0] value;
    bit acked;
    cfg_read_register(address, value, acked);
    if (acked && (longint'(value) < (low & 32'hFFFF_FFFF) || longint'(value) > (high & 32'hFFFF_FFFF))) begin
      note($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  // Expected value of a counter register from the model, as a bound at the request or at the acknowledge
  function automatic longint counter_value(bit [15:0] address, bit at_ack);
    if (address == REG_ERR_STATUS) begin
      return at_ack ? model.error_high[CAUSE_RESERVED] : status_errors_at[cycle % ERROR_SETTLE];
    end
    if (address == REG_DISPATCH_COUNT) begin
      return model.dispatch_count;
    end
    if (address == REG_RELEASE_COUNT) begin
      return model.release_count;
    end
    if (address >= REG_COMPLETION_COUNT && address < REG_RELEASE_COUNT) begin
      return model.completion_count[(address - REG_COMPLETION_COUNT) / 4];
    end
    return 0;
  endfunction

  // A counter read under traffic counts every transfer made before cfg_req rose and none made after cfg_ack rose
  task automatic expect_counter_live(input bit [15:0] address, input string name);
    bit [31:0] value;
    bit acked;
    cfg_read_register(address, value, acked);
    if (acked && (longint'(value) < (request_count & 32'hFFFF_FFFF) || longint'(value) > (ack_count & 32'hFFFF_FFFF))) begin
      note($sformatf("%s reads %0d under traffic, expected %0d to %0d", name, value, request_count, ack_count));
    end
  endtask

  // Resets and sequencing

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_reset_pulse(input int length_cycles);
    reset_seen = 1;
    core_rst_n = 1'b0;
    #(length_cycles * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input real length_ns);
    cfg_reset_seen = 1;
    cfg_rst_n = 1'b0;
    cfg_abort = 1;
    cfg_req = 1'b0;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_live();
    int waited;
    waited = 0;
    @(posedge core_clk);
    while (!judged && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Both resets from the start state, at their minimum lengths when asked
  task automatic power_on(input bit minimum);
    #(1.3);
    fork
      core_reset_pulse(minimum ? CORE_RESET_CYCLES : 3 * CORE_RESET_CYCLES);
      cfg_reset_pulse(minimum ? CFG_RESET_NS : 2.0 * CFG_RESET_NS);
    join
    wait_live();
    expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG");
  endtask

  task automatic enable_dispatch();
    cfg_write_register(REG_CTRL, 32'h1);
  endtask

  task automatic traffic_defaults();
    gen_on = 0;
    dispatch_percent = 100;
    flow_mode = FLOW_RANGE;
    slice_mask = 4'hF;
    index_low = 0;
    index_high = FLOWS_PER_SLICE - 1;
    hot_flow = 0;
    hot_percent = 0;
    count_fixed = 0;
    delay_max = 8;
    default_plan = PLAN_NORMAL;
    error_percent = 0;
    reserved_percent = 0;
    completions_paused = 0;
    port_enable = 8'hFF;
    port_affinity = 0;
    rel_mode = REL_ALWAYS;
    rel_percent = 100;
  endtask

  function automatic bit bench_idle();
    for (int slice = 0; slice < 4; slice++) begin
      if (pool[slice].size() != 0) begin
        return 0;
      end
    end
    for (int port = 0; port < 8; port++) begin
      if (presenting[port]) begin
        return 0;
      end
    end
    return !disp_pending && dispatch_queue.size() == 0;
  endfunction

  // Stop new work and wait until every parent is released
  task automatic drain(input int limit);
    int waited;
    gen_on = 0;
    rel_mode = REL_ALWAYS;
    completions_paused = 0;
    waited = 0;
    while ((!bench_idle() || model.outstanding() != 0 || model.tag_wait_serial.size() != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      note($sformatf("drain did not finish in %0d cycles: %0d parents outstanding", limit, model.outstanding()));
      $display("  waiting completions by slice: %0d %0d %0d %0d, ports presenting %b, cmp_ready %b, disp_ready %b",
               pool[0].size(), pool[1].size(), pool[2].size(), pool[3].size(),
               {presenting[7], presenting[6], presenting[5], presenting[4], presenting[3], presenting[2], presenting[1],
                presenting[0]}, cmp_ready, disp_ready);
    end
    wait_cycles(20);
  endtask

  function automatic bit [15:0] error_address(int cause);
    return cause == CAUSE_RESERVED ? REG_ERR_STATUS : REG_ERR_FREE + 16'(4 * (cause - 1));
  endfunction

  task automatic check_counters();
    bit [31:0] value;
    bit acked;
    int sum;
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(REG_PARENTS_IN_USE + 16'(4 * slice), 0, $sformatf("PARENTS_IN_USE_%0d", slice));
    end
    expect_register(REG_DISPATCH_COUNT, 32'(model.dispatch_count), "DISPATCH_COUNT");
    for (int port = 0; port < 8; port++) begin
      expect_register(REG_COMPLETION_COUNT + 16'(4 * port), 32'(model.completion_count[port]), $sformatf("COMPLETION_COUNT_%0d", port));
    end
    expect_register(REG_RELEASE_COUNT, 32'(model.release_count), "RELEASE_COUNT");
    sum = 0;
    for (int cause = 1; cause <= CAUSE_RESERVED; cause++) begin
      cfg_read_register(error_address(cause), value, acked);
      sum += int'(value);
      if (acked && (int'(value) < model.error_low[cause] || int'(value) > model.error_high[cause])) begin
        note($sformatf("error counter of cause %0d reads %0d, expected %0d to %0d", cause, value, model.error_low[cause],
                       model.error_high[cause]));
      end
    end
    if (sum != model.error_total) begin
      note($sformatf("error counters add up to %0d, expected %0d", sum, model.error_total));
    end
    expect_last_error("LAST_ERROR");
    expect_register(REG_STATUS, 32'h0000_001F, "STATUS");
  endtask

  task automatic expect_error_count(input int cause, input string name);
    bit [31:0] value;
    bit acked;
    cfg_read_register(error_address(cause), value, acked);
    if (acked && (int'(value) < model.error_low[cause] || int'(value) > model.error_high[cause])) begin
      note($sformatf("%s reads %0d, expected %0d to %0d", name, value, model.error_low[cause], model.error_high[cause]));
    end
  endtask

  task automatic expect_last_error(input string name);
    bit [31:0] value;
    bit acked;
    cfg_read_register(REG_LAST_ERROR, value, acked);
    if (!acked) begin
      return;
    end
    if (!model.last_error_any) begin
      if (value != 0) begin
        note($sformatf("%s reads %08x with no error made", name, value));
      end
    end else begin
      if (model.last_error_known && value[30:0] != {16'h0, 3'(model.last_error_cause), 2'b00, 10'(model.last_error_tag)}) begin
        note($sformatf("%s reads %08x, expected cause %0d tag %03x", name, value, model.last_error_cause, model.last_error_tag));
      end
      if (model.last_error_valid_known && value[31] != model.last_error_valid) begin
        note($sformatf("%s reads %08x, expected valid bit %0d", name, value, model.last_error_valid));
      end
      if (value[30:15] != 0 || value[11:10] != 0) begin
        note($sformatf("%s reads %08x with reserved bits set", name, value));
      end
    end
  endtask

  task automatic finish_checks(input int limit);
    model.context_name = $sformatf("%s end", test_name);
    drain(limit);
    model.end_check();
    check_counters();
    $display("  %0d dispatches, %0d releases, errors by cause 1 to 6: %0d %0d %0d %0d %0d %0d (at most), %0d core resets",
             model.dispatch_count, model.release_count, model.error_high[1], model.error_high[2], model.error_high[3],
             model.error_high[4], model.error_high[5], model.error_high[6], core_resets);
    $display("  %0d units drawn with a zero length, dropped and sent again", zero_length_resends);
    if (!model.last_error_known) begin
      $display("  LAST_ERROR checked without its fields, which the order of events left open");
    end
    if (!model.last_error_valid_known) begin
      $display("  LAST_ERROR checked without its valid bit, which a clear among events left open");
    end
  endtask

  // Directed stimulus
  task automatic queue_dispatch(input int order_flow, input int count, input int plan, input longint at, output int serial);
    bit [143:0] word;
    word = dispatch_word(order_flow, count);
    serial = int'(word[31:0]);
    dispatch_queue.push_back(word);
    dispatch_queue_plan.push_back(plan);
    dispatch_queue_time.push_back(at);
  endtask

  task automatic wait_tag(input int serial, input int limit);
    int waited;
    waited = 0;
    while (!tag_edge.exists(serial) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!tag_edge.exists(serial)) begin
      note($sformatf("parent %0d got no tag in %0d cycles", serial, limit));
    end
  endtask

  task automatic wait_release(input int serial, input int limit);
    int waited;
    waited = 0;
    while (!release_edge.exists(serial) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!release_edge.exists(serial)) begin
      note($sformatf("parent %0d not released in %0d cycles", serial, limit));
    end
  endtask

  function automatic void send_unit(int serial, int unit, int port, longint at);
    rou_parent parent;
    if (!model.parents.exists(serial) || model.parents[serial].tag < 0) begin
      note($sformatf("parent %0d has no tag to send unit %0d with", serial, unit));
      return;
    end
    parent = model.parents[serial];
    add_item(unit_word(parent, unit), at, port, serial);
  endfunction

  function automatic void send_all_units(int serial, longint at);
    rou_parent parent;
    if (!model.parents.exists(serial)) begin
      return;
    end
    parent = model.parents[serial];
    for (int unit = 0; unit < parent.count; unit++) begin
      if (!parent.arrived[unit]) begin
        send_unit(serial, unit, -1, at + random_below(4));
      end
    end
  endfunction

  // Send every unit of held parents, as each one gets its tag
  task automatic complete_held(input int held [$], input int limit);
    int waiting [$];
    int waited;
    waiting = held;
    waited = 0;
    while (waiting.size() > 0 && waited < limit) begin
      for (int index = waiting.size() - 1; index >= 0; index--) begin
        if (tag_edge.exists(waiting[index])) begin
          send_all_units(waiting[index], cycle + random_below(8));
          waiting.delete(index);
        end
      end
      @(posedge core_clk);
      waited++;
    end
    if (waiting.size() > 0) begin
      note($sformatf("%0d held parents never got a tag", waiting.size()));
    end
  endtask

  task automatic sub_case(input string name);
    $display("DIRECTED %s at edge %0d", name, cycle);
    model.context_name = name;
  endtask

  function automatic int figure_mpps(longint events, longint cycles);
    if (cycles <= 0) begin
      return 0;
    end
    return int'((events * 900 + cycles / 2) / cycles);
  endfunction

  // Runs

  // Sustained traffic over all ports and slices, then a release burst from a full block
  task automatic test_workload();
    longint start_cycle;
    longint window_cycles;
    longint steady_releases;
    longint steady_release_waiting;
    int least;
    int rate;
    int waited;
    power_on(0);
    enable_dispatch();
    traffic_defaults();
    flow_mode = FLOW_BALANCED;
    count_fixed = 4;
    delay_max = 4;

    // Backlog of completions in every slice
    completions_paused = 1;
    gen_on = 1;
    while (model.dispatch_count < 4 * 40) begin
      @(posedge core_clk);
    end
    completions_paused = 0;
    wait_cycles(300);

    // Steady window
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    start_cycle = cycle;
    for (int slice = 0; slice < 4; slice++) begin
      waiting_cycles[slice] = 0;
      accepted_in_window[slice] = 0;
    end
    release_wait_cycles = 0;
    releases_in_window = 0;
    measure_completions = 1;
    measure_releases = 1;
    wait_cycles(3000);
    measure_completions = 0;
    measure_releases = 0;
    window_cycles = cycle - start_cycle;
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    steady_releases = releases_in_window;
    steady_release_waiting = release_wait_cycles;
    least = 100000;
    for (int slice = 0; slice < 4; slice++) begin
      rate = figure_mpps(accepted_in_window[slice], waiting_cycles[slice]);
      $display("FIGURE completion_mpps_slice%0d %0d", slice, rate);
      $display("  slice %0d: %0d completions in %0d cycles with completions waiting", slice, accepted_in_window[slice],
               waiting_cycles[slice]);
      if (rate < least) begin
        least = rate;
      end
    end
    $display("FIGURE completion_mpps %0d", least);
    $display("FIGURE steady_release_mpps %0d", figure_mpps(steady_releases, steady_release_waiting));
    $display("FIGURE steady_window_cycles %0d", window_cycles);

    // Fill every slice alike with completed parents while the queue manager stalls
    rel_mode = REL_LOW;
    flow_mode = FLOW_LEAST;
    waited = 0;
    while (waited < 4000) begin
      @(posedge core_clk);
      waited++;
      if (disp_ready !== 1'b1 && waited > 1200) begin
        break;
      end
    end
    gen_on = 0;
    waited = 0;
    while (!bench_idle() && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(50);
    $display("  block holds %0d %0d %0d %0d parents before the release burst", model.unreleased[0], model.unreleased[1],
             model.unreleased[2], model.unreleased[3]);

    // Release burst
    release_wait_cycles = 0;
    releases_in_window = 0;
    measure_releases = 1;
    rel_mode = REL_ALWAYS;
    waited = 0;
    while (model.outstanding() != 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    measure_releases = 0;
    $display("  %0d releases in %0d cycles with releases waiting", releases_in_window, release_wait_cycles);
    $display("FIGURE release_mpps %0d", figure_mpps(releases_in_window, release_wait_cycles));
    finish_checks(4000);
  endtask

  // A short burst, then traffic stopped with the clocks running
  task automatic test_idle();
    longint start_cycle;
    power_on(0);
    enable_dispatch();
    traffic_defaults();
    dispatch_percent = 60;
    gen_on = 1;
    wait_cycles(400);
    drain(3000);
    wait_cycles(50);
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    start_cycle = cycle;
    wait_cycles(2500);
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    $display("FIGURE idle_cycles %0d", cycle - start_cycle);
    if (releases_total != model.release_count) begin
      note("release count differs from the model's");
    end

    // Credits and creates still work once traffic comes back
    dispatch_percent = 80;
    rel_mode = REL_RANDOM;
    rel_percent = 50;
    gen_on = 1;
    wait_cycles(400);
    finish_checks(3000);
  endtask

  // Last completion of a head parent with no other traffic
  task automatic test_latency();
    int serial;
    int latency;
    int worst;
    int best;
    int count;
    int last_port;
    longint accepted_at;
    power_on(0);
    enable_dispatch();
    traffic_defaults();
    worst = 0;
    best = 1000;
    for (int trial = 0; trial < 16; trial++) begin
      count = 1 + (trial % 4);
      model.context_name = $sformatf("latency %0d", trial);
      queue_dispatch(flow_in(trial % 4, (trial * 5) % FLOWS_PER_SLICE), count, PLAN_HOLD, cycle, serial);
      wait_tag(serial, 100);
      for (int unit = 0; unit < count - 1; unit++) begin
        send_unit(serial, unit, (trial + unit + 1) % 8, cycle);
      end
      wait_cycles(60);

      // Inputs stop after this completion
      last_port = trial % 8;
      send_unit(serial, count - 1, last_port, cycle + 1);
      wait_release(serial, 200);
      if (release_edge.exists(serial)) begin
        accepted_at = unit_edge[serial];
        latency = int'(release_valid_edge[serial] - accepted_at);
        $display("  trial %0d: slice %0d, %0d units, last on port %0d, latency %0d cycles", trial, trial % 4, count, last_port,
                 latency);
        if (latency > worst) begin
          worst = latency;
        end
        if (latency < best) begin
          best = latency;
        end
      end
      wait_cycles(30);
    end
    $display("FIGURE release_latency_cycles %0d", worst);
    $display("FIGURE release_latency_min_cycles %0d", best);
    if (worst > LATENCY_LIMIT) begin
      note($sformatf("release latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    end
    finish_checks(1000);
  endtask

  // Every flow in one slice
  task automatic one_slice_window(input string figure);
    longint start_cycle;
    longint dispatches_before;
    release_wait_cycles = 0;
    releases_in_window = 0;
    start_cycle = cycle;
    dispatches_before = model.dispatch_count;
    measure_releases = 1;
    wait_cycles(2000);
    measure_releases = 0;
    $display("  %0d releases in %0d cycles with releases waiting, %0d dispatches", releases_in_window, release_wait_cycles,
             model.dispatch_count - dispatches_before);
    $display("FIGURE %s %0d", figure, figure_mpps(releases_in_window, release_wait_cycles));
  endtask

  task automatic test_one_slice();
    power_on(0);
    enable_dispatch();
    traffic_defaults();

    // Four flows of slice 0 with slow units, so that every flow holds several parents
    flow_mode = FLOW_FEW;
    few_flows.delete();
    for (int index = 0; index < 4; index++) begin
      few_flows.push_back(flow_in(0, 13 * index));
    end
    count_fixed = 1;
    delay_max = 20;
    gen_on = 1;
    wait_cycles(400);
    one_slice_window("one_slice_mpps");

    // One flow alone
    few_flows.delete();
    few_flows.push_back(flow_in(0, 5));
    wait_cycles(400);
    one_slice_window("one_flow_mpps");
    finish_checks(3000);
  endtask

  // One reset during a register write (kind 0 core, 1 cfg, 2 both)
  task automatic reset_in_access(input int kind, input int step, input real fraction);
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] read_value;
    bit [31:0] seen;
    bit acked;
    bit seen_acked;
    realtime ack_time;
    realtime assert_time;
    longint dispatches_at_assert;
    longint dispatches_at_release;

    cfg_read_register(REG_HEAD_TIMEOUT, previous, seen_acked);
    value = 32'h0010_0000 | ($urandom & 32'h000F_FFFF);
    model.context_name = $sformatf("resets kind %0d step %0d", kind, step);
    assert_time = 0;
    fork
      begin
        cfg_access(1, REG_HEAD_TIMEOUT, value, read_value, acked, ack_time);
      end
      begin
        @(posedge cfg_clk);
        if (kind == 0) begin
          repeat (step) @(posedge core_clk);
          #(fraction * period_ns);
        end else begin
          repeat (step) @(posedge cfg_clk);
          #(fraction * cfg_period_ns);
        end
        assert_time = $realtime;
        dispatches_at_assert = model.dispatch_count;
        if (kind == 0) begin
          core_reset_pulse(CORE_RESET_CYCLES);
        end else if (kind == 1) begin
          cfg_reset_pulse(CFG_RESET_NS);
        end else begin
          fork
            core_reset_pulse(CORE_RESET_CYCLES);
            cfg_reset_pulse(CFG_RESET_NS);
          join
        end
        dispatches_at_release = model.dispatch_count;
      end
    join

    // Access in the first cycle after the reset ends, or as soon as the write has finished
    cfg_read_register(REG_HEAD_TIMEOUT, seen, seen_acked);
    if (seen_acked) begin
      if (kind == 2) begin
        if (seen != 0) begin
          note($sformatf("HEAD_TIMEOUT reads %08x after both resets", seen));
        end
      end else if (kind == 0) begin
        if (acked && ack_time < assert_time) begin
          if (seen != 0) begin
            note($sformatf("HEAD_TIMEOUT reads %08x after a core reset that followed its acknowledged write", seen));
          end
        end else if (seen != 0 && seen != value) begin
          note($sformatf("HEAD_TIMEOUT reads %08x, expected 0 or %08x", seen, value));
        end
        if (!acked) begin
          note("write held across a core reset was never acknowledged");
        end
      end else begin
        if (acked && ack_time < assert_time) begin
          if (seen != value) begin
            note($sformatf("HEAD_TIMEOUT reads %08x after an acknowledged write of %08x", seen, value));
          end
        end else if (seen != previous && seen != value) begin
          note($sformatf("HEAD_TIMEOUT reads %08x, expected %08x or %08x", seen, previous, value));
        end
        if (acked && ack_time > assert_time) begin
          note("write acknowledged after the cfg reset began");
        end
      end
    end

    if (kind == 1) begin
      // Traffic ran on and the core registers kept their values
      if (dispatches_at_release == dispatches_at_assert) begin
        note("no dispatch accepted during a cfg reset alone");
      end
      expect_register(REG_CTRL, 32'h1, "CTRL after a cfg reset");
      value = 32'h0020_0000 | ($urandom & 32'h000F_FFFF);
      cfg_write_register(REG_HEAD_TIMEOUT, value);
      wait_cycles(40);
      expect_register(REG_HEAD_TIMEOUT, value, "HEAD_TIMEOUT rewritten after a cfg reset");
      expect_counter_between(REG_DISPATCH_COUNT, model.dispatch_count, model.dispatch_count + 30, "DISPATCH_COUNT under traffic");
    end else begin
      // Everything cleared, and dispatch needs the enable again
      expect_register(REG_CTRL, 32'h0, "CTRL after a core reset");
      expect_register(REG_DISPATCH_COUNT, 32'h0, "DISPATCH_COUNT after a core reset");
      expect_register(REG_RELEASE_COUNT, 32'h0, "RELEASE_COUNT after a core reset");
      expect_register(REG_LAST_ERROR, 32'h0, "LAST_ERROR after a core reset");
      expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after a core reset");
      cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
      enable_dispatch();
    end
  endtask

  // A reset with no access in flight, then an access in the first cycle after it ends
  task automatic access_after_reset(input int kind);
    bit [31:0] value;
    bit acked;
    model.context_name = $sformatf("resets access after kind %0d", kind);
    @(posedge cfg_clk);
    if (kind == 0) begin
      // Pin rises 0.3 ns before a cfg_clk edge
      #(cfg_period_ns - CORE_RESET_CYCLES * period_ns - 0.3);
      core_reset_pulse(CORE_RESET_CYCLES);
    end else if (kind == 1) begin
      #(0.4);
      cfg_reset_pulse(CFG_RESET_NS);
    end else begin
      #(0.4);
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        cfg_reset_pulse(CFG_RESET_NS);
      join
    end
    value = 32'h0030_0000 | ($urandom & 32'h000F_FFFF);
    cfg_write_register(REG_HEAD_TIMEOUT, value);
    expect_register(REG_HEAD_TIMEOUT, value, "HEAD_TIMEOUT written in the first cycle after a reset");
    expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG");
    cfg_read_register(REG_STATUS, value, acked);
    if (acked && value[0] != 1'b1) begin
      note($sformatf("STATUS reads %08x after a reset, core running clear", value));
    end
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
    if (kind != 1) begin
      expect_register(REG_CTRL, 32'h0, "CTRL after a core reset");
      enable_dispatch();
    end
  endtask

  // A write raised while the core is in reset is held and performed once after it
  task automatic access_during_core_reset(input int step);
    bit [31:0] value;
    bit [31:0] unused;
    bit acked;
    realtime ack_time;
    model.context_name = $sformatf("resets access during core reset %0d", step);
    value = 32'h0040_0000 | ($urandom & 32'h000F_FFFF);
    @(posedge cfg_clk);
    #(0.5);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        #(step * 1.0);
        cfg_access(1, REG_HEAD_TIMEOUT, value, unused, acked, ack_time);
      end
    join
    expect_register(REG_HEAD_TIMEOUT, value, "HEAD_TIMEOUT written during a core reset");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
    enable_dispatch();
  endtask

  // A write raised in each cfg_clk cycle after the reset pin rises, across the end of the stretched reset
  task automatic access_at_reset_end(input int kind, input int wait_edges);
    bit [31:0] value;
    bit [31:0] unused;
    bit acked;
    realtime ack_time;
    realtime release_time;
    model.context_name = $sformatf("resets access_at_reset_end kind %0d edge %0d", kind, wait_edges);
    value = 32'h0050_0000 | ($urandom & 32'h000F_FFFF);
    @(posedge cfg_clk);
    #(0.4);
    if (kind == 0) begin
      core_reset_pulse(CORE_RESET_CYCLES);
    end else if (kind == 1) begin
      cfg_reset_pulse(CFG_RESET_NS);
    end else begin
      fork
        core_reset_pulse(CORE_RESET_CYCLES);
        cfg_reset_pulse(CFG_RESET_NS);
      join
    end
    release_time = $realtime;
    repeat (wait_edges) @(posedge cfg_clk);
    cfg_at_once = 1;
    cfg_access(1, REG_HEAD_TIMEOUT, value, unused, acked, ack_time);
    if (!acked) begin
      note($sformatf("write raised %0d cfg_clk edges after a reset was not acknowledged", wait_edges));
    end else if (ack_time - release_time < 18 * cfg_period_ns) begin
      note($sformatf("write acknowledged %0.1f ns after the reset pin rose, before the cfg side's 18 cycles of reset",
                     ack_time - release_time));
    end
    expect_register(REG_HEAD_TIMEOUT, value, "HEAD_TIMEOUT written around the end of a reset");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
    if (kind != 1) begin
      enable_dispatch();
    end
  endtask

  // The master keeps cfg_req high through a cfg reset, so the write is performed after it
  task automatic request_through_cfg_reset(input int step, input real fraction);
    bit [31:0] value;
    bit [31:0] unused;
    bit acked;
    realtime ack_time;
    model.context_name = $sformatf("resets request_through_cfg_reset step %0d", step);
    value = 32'h0060_0000 | ($urandom & 32'h000F_FFFF);
    fork
      cfg_access(1, REG_HEAD_TIMEOUT, value, unused, acked, ack_time);
      begin
        @(posedge cfg_clk);
        repeat (step) @(posedge cfg_clk);
        #(fraction * cfg_period_ns);
        cfg_reset_seen = 1;
        cfg_rst_n = 1'b0;
        #(CFG_RESET_NS);
        cfg_rst_n = 1'b1;
      end
    join
    if (!acked) begin
      note("write held through a cfg reset was never acknowledged");
    end
    expect_register(REG_HEAD_TIMEOUT, value, "HEAD_TIMEOUT written with the request held through a cfg reset");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
  endtask

  task automatic test_resets();
    realtime access_start;
    realtime access_ns;
    int core_steps;
    int cfg_steps;
    bit [31:0] value;
    bit acked;
    power_on(1);
    enable_dispatch();
    traffic_defaults();
    dispatch_percent = 50;
    delay_max = 12;
    reserved_percent = 10;
    rel_mode = REL_RANDOM;
    rel_percent = 80;
    gen_on = 1;
    wait_cycles(300);

    // Length of one access, so that the resets below cover each of its cycles
    @(posedge cfg_clk);
    access_start = $realtime;
    cfg_read_register(REG_CONFIG, value, acked);
    access_ns = $realtime - access_start;
    core_steps = $rtoi(access_ns / period_ns) + 3;
    cfg_steps = $rtoi(access_ns / cfg_period_ns) + 2;
    $display("  one access takes %0.1f ns: %0d core_clk and %0d cfg_clk steps", access_ns, core_steps, cfg_steps);

    $display("DIRECTED core_reset_in_access");
    for (int step = 0; step < core_steps; step++) begin
      reset_in_access(0, step, 0.25 + 0.5 * random_below(100) / 100.0);
      wait_cycles(40 + random_below(60));
    end
    $display("DIRECTED cfg_reset_in_access");
    for (int step = 0; step < cfg_steps; step++) begin
      reset_in_access(1, step, 0.1 + 0.35 * random_below(100) / 100.0);
      reset_in_access(1, step, 0.55 + 0.35 * random_below(100) / 100.0);
    end
    $display("DIRECTED both_resets_in_access");
    for (int step = 0; step < cfg_steps; step++) begin
      reset_in_access(2, step, 0.1 + 0.8 * random_below(100) / 100.0);
      wait_cycles(60);
    end
    $display("DIRECTED access_after_reset");
    for (int round = 0; round < 2; round++) begin
      access_after_reset(0);
      wait_cycles(80);
      access_after_reset(1);
      wait_cycles(80);
      access_after_reset(2);
      wait_cycles(80);
    end
    $display("DIRECTED access_during_core_reset");
    for (int step = 0; step < 9; step++) begin
      access_during_core_reset(step);
      wait_cycles(50);
    end
    $display("DIRECTED access_at_reset_end");
    for (int kind = 0; kind < 3; kind++) begin
      for (int edges = 1; edges <= 22; edges++) begin
        access_at_reset_end(kind, edges);
        wait_cycles(20);
      end
    end
    $display("DIRECTED request_through_cfg_reset");
    for (int step = 0; step < cfg_steps; step++) begin
      request_through_cfg_reset(step, 0.2 + 0.6 * random_below(100) / 100.0);
      wait_cycles(20);
    end
    finish_checks(3000);
  endtask

  // A lost unit's parent is released between 3 and 4 periods after it became head, plus the drain
  task automatic timed_release(input int serial, input int period);
    longint delay;
    wait_release(serial, 4 * period + 400);
    if (!release_edge.exists(serial)) begin
      return;
    end
    delay = release_edge[serial] - model.parents[serial].accept_cycle;
    $display("  parent %0d (tag %03x) timed out %0d cycles after its dispatch, period %0d", serial,
             model.parents[serial].tag, delay, period);
    if (!model.parents[serial].timed_out) begin
      note($sformatf("parent %0d with a lost unit was released without a timeout", serial));
    end
    if (delay < 3 * longint'(period) || delay > 4 * longint'(period) + TIMEOUT_DRAIN) begin
      note($sformatf("parent %0d timed out %0d cycles after its dispatch, expected %0d to %0d", serial, delay,
                     3 * period, 4 * period + TIMEOUT_DRAIN));
    end
  endtask

  // Each write of HEAD_TIMEOUT restarts the tick, so writes closer than the period hold a lost unit's head
  task automatic timeout_rewrite();
    int lost;
    longint last_write;
    longint delay;
    longint stop_at;
    sub_case("timeout_rewrite");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd300);
    queue_dispatch(flow_in(1, 61), 2, PLAN_LOSE_LAST, cycle, lost);
    stop_at = cycle + 2400;
    while (cycle < stop_at) begin
      cfg_write_register(REG_HEAD_TIMEOUT, 32'd300);
      if (release_edge.exists(lost)) begin
        note($sformatf("parent %0d timed out while HEAD_TIMEOUT was rewritten more often than its period", lost));
        break;
      end
    end
    last_write = last_ack_cycle;
    wait_release(lost, 1600);
    if (release_edge.exists(lost)) begin
      delay = release_edge[lost] - last_write;
      $display("  parent %0d timed out %0d cycles after the last write of HEAD_TIMEOUT", lost, delay);
      if (!model.parents[lost].timed_out || delay < 3 * 300 || delay > 4 * 300 + TIMEOUT_DRAIN) begin
        note($sformatf("parent %0d released %0d cycles after the last write, expected a timeout after %0d to %0d", lost, delay,
                       3 * 300, 4 * 300 + TIMEOUT_DRAIN));
      end
    end
  endtask

  // Every flow of slice 2 times out on one tick, and HEAD_TIMEOUT is cleared while the slice pops them
  task automatic timeout_off_while_expired();
    int parents [$];
    int serial;
    int flow;
    int previous_flow;
    longint first_release;
    longint last_release;
    longint widest_gap;
    longint previous_release;
    sub_case("timeout_off_while_expired");
    gen_on = 0;
    drain(2000);
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd200);
    for (int index = 0; index < FLOWS_PER_SLICE; index++) begin
      queue_dispatch(flow_in(2, index), 1 + random_below(3), PLAN_LOSE_LAST, cycle, serial);
      parents.push_back(serial);
    end
    wait_release(parents[0], 1200);
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
    foreach (parents[index]) begin
      wait_release(parents[index], 1200);
    end

    // Popped one at a time, lowest flow first
    previous_flow = -1;
    previous_release = -1;
    widest_gap = 0;
    first_release = -1;
    last_release = -1;
    for (int step = 0; step < parents.size(); step++) begin
      serial = -1;
      foreach (parents[index]) begin
        if (release_edge.exists(parents[index]) && release_edge[parents[index]] > previous_release
            && (serial < 0 || release_edge[parents[index]] < release_edge[serial])) begin
          serial = parents[index];
        end
      end
      if (serial < 0) begin
        break;
      end
      flow = model.parents[serial].order_flow >> 2;
      if (!model.parents[serial].timed_out) begin
        note($sformatf("parent %0d of flow %0d released without a timeout", serial, flow));
      end
      if (flow <= previous_flow) begin
        note($sformatf("flow %0d timed out after flow %0d on one tick", flow, previous_flow));
      end
      if (previous_release >= 0 && release_edge[serial] - previous_release > widest_gap) begin
        widest_gap = release_edge[serial] - previous_release;
      end
      if (first_release < 0) begin
        first_release = release_edge[serial];
      end
      last_release = release_edge[serial];
      previous_flow = flow;
      previous_release = release_edge[serial];
    end
    $display("  %0d flows timed out on one tick, released over %0d cycles, at most %0d apart, HEAD_TIMEOUT cleared at edge %0d",
             parents.size(), last_release - first_release, widest_gap, last_ack_cycle);
    if (last_ack_cycle >= last_release) begin
      note("HEAD_TIMEOUT was cleared only after every timed-out head had left");
    end
    wait_cycles(30);
    expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT after timeouts on one tick");
  endtask

  // A completion error and a head timeout of one slice, the error swept across the timeout's cycle.
  // A first parent without an error gives the delay from the write of HEAD_TIMEOUT to the release.
  task automatic timeout_meets_error();
    int lost;
    int tag;
    int free_tag;
    longint delay;
    bit [31:0] value;
    bit acked;
    sub_case("timeout_meets_error");
    gen_on = 0;
    drain(2000);
    delay = 0;
    for (int trial = -1; trial < 28; trial++) begin
      cfg_write_register(REG_HEAD_TIMEOUT, 32'd40);
      queue_dispatch(flow_in(3, 50 + (trial + 8) % 8), 1, PLAN_LOSE_LAST, cycle, lost);
      wait_tag(lost, 100);
      tag = model.parents[lost].tag;
      free_tag = 10'h300 | ((tag + 128) & 8'hFF);
      if (trial >= 0) begin
        add_item({32'hB000_0000 | 32'(trial), 14'd20, 4'h4, 2'b00, 2'b00, 10'(free_tag)}, last_ack_cycle + delay - 26 + trial,
                 trial % 8, 0);
      end
      wait_release(lost, 400);
      if (trial < 0 && release_edge.exists(lost)) begin
        delay = release_edge[lost] - last_ack_cycle;
        $display("  timeout released %0d cycles after the write of HEAD_TIMEOUT", delay);
      end
      wait_cycles(40);
      expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT");
      expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT");
      cfg_read_register(REG_LAST_ERROR, value, acked);
      if (acked && value != {1'b1, 16'h0, 3'(CAUSE_TIMEOUT), 2'b00, 10'(tag)}
          && (trial < 0 || value != {1'b1, 16'h0, 3'(CAUSE_FREE), 2'b00, 10'(free_tag)})) begin
        note($sformatf("LAST_ERROR reads %08x after a timeout of tag %03x and an error for tag %03x", value, tag, free_tag));
      end
    end
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
  endtask

  // Error injection, then the head timeout
  task automatic test_errors();
    bit [31:0] error_before [1:4];
    longint releases_before;
    bit [31:0] value;
    bit acked;
    int serial;
    int lost;
    int follower;
    int empty;
    int tag;
    int parents_list [$];
    bit [63:0] word;
    power_on(0);
    enable_dispatch();
    traffic_defaults();

    // Background on flows 0 to 47 of every slice, directed parents on 48 and up
    dispatch_percent = 25;
    index_high = 47;
    gen_on = 1;
    wait_cycles(200);

    sub_case("repeated_unit");
    parents_list.delete();
    for (int trial = 0; trial < 6; trial++) begin
      queue_dispatch(flow_in(trial % 4, 48 + trial), 2 + trial % 3, PLAN_REPEAT, cycle + (trial == 5 ? 60 : 0), serial);
      parents_list.push_back(serial);
    end
    foreach (parents_list[index]) begin
      wait_release(parents_list[index], 400);
    end
    wait_cycles(40);
    expect_error_count(CAUSE_REPEAT, "ERR_REPEAT_COUNT");
    expect_last_error("LAST_ERROR");

    sub_case("repeated_unit_during_release");
    for (int offset = 1; offset <= 16; offset++) begin
      queue_dispatch(flow_in(offset % 4, 48 + offset % 16), 2, PLAN_HOLD, cycle, serial);
      wait_tag(serial, 100);
      send_unit(serial, 0, offset % 8, cycle + 1);
      send_unit(serial, 1, offset % 8, cycle + 1);
      word = unit_word(model.parents[serial], 1);
      word[63] = ~word[63];
      add_item(word, cycle + 1 + offset, offset % 8, serial);
      if (offset % 2 == 0) begin
        // The done parent waits behind a stall while its duplicate arrives
        rel_mode = REL_LOW;
        wait_cycles(40);
        rel_mode = REL_ALWAYS;
      end
      wait_release(serial, 200);
      wait_cycles(20);
    end

    sub_case("wrong_count");
    parents_list.delete();
    for (int trial = 0; trial < 6; trial++) begin
      queue_dispatch(flow_in(trial % 4, 50 + trial), 1 + trial % 4, PLAN_BAD_COUNT, cycle + (trial == 5 ? 60 : 0), serial);
      parents_list.push_back(serial);
    end
    foreach (parents_list[index]) begin
      wait_release(parents_list[index], 400);
    end
    wait_cycles(40);
    expect_error_count(CAUSE_COUNT, "ERR_COUNT_COUNT");
    expect_last_error("LAST_ERROR");

    sub_case("past_count");
    parents_list.delete();
    for (int trial = 0; trial < 6; trial++) begin
      queue_dispatch(flow_in(trial % 4, 56 + trial), 1 + trial % 3, PLAN_RANGE, cycle + (trial == 5 ? 60 : 0), serial);
      parents_list.push_back(serial);
    end
    foreach (parents_list[index]) begin
      wait_release(parents_list[index], 400);
    end
    wait_cycles(40);
    expect_error_count(CAUSE_RANGE, "ERR_RANGE_COUNT");
    expect_last_error("LAST_ERROR");

    sub_case("free_parent");
    gen_on = 0;
    drain(2000);
    for (int trial = 0; trial < 6; trial++) begin
      tag = random_below(1024);
      while (model.tag_owner.exists(tag)) begin
        tag = random_below(1024);
      end
      word = {32'hF000_0000 | 32'(trial), 14'd100, 4'h1, 2'(trial % 4), 2'(trial % 3), 10'(tag)};
      add_item(word, cycle + 2 * trial + (trial == 5 ? 40 : 0), trial % 8, 0);
    end
    wait_cycles(60);
    expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT");
    expect_last_error("LAST_ERROR");

    // A completion to every parent of every slice while all are free
    sub_case("free_parent_sweep");
    releases_before = releases_total;
    for (int cause = 1; cause <= 4; cause++) begin
      cfg_read_register(REG_ERR_FREE + 16'(4 * (cause - 1)), error_before[cause], acked);
    end
    for (int index = 0; index < 1024; index++) begin
      tag = ((index % 4) << 8) | (index / 4);
      word = {32'hD000_0000 | 32'(tag), 14'(tag), 4'(1 << (index % 4)), 2'(index / 16), 2'(index / 64), 10'(tag)};
      add_item(word, cycle + 2 + index / 4, -1, 0);
    end
    wait_cycles(300);
    while (!bench_idle()) begin
      @(posedge core_clk);
    end
    wait_cycles(40);
    for (int cause = 1; cause <= 4; cause++) begin
      cfg_read_register(REG_ERR_FREE + 16'(4 * (cause - 1)), value, acked);
      if (value - error_before[cause] != (cause == CAUSE_FREE ? 1024 : 0)) begin
        note($sformatf("error counter of cause %0d went from %0d to %0d over 1024 completions to free parents", cause,
                       error_before[cause], value));
      end
    end
    tag = 10'h2A5;
    add_item({32'hD000_0400, 14'd7, 4'h8, 2'b11, 2'b01, 10'(tag)}, cycle, 5, 0);
    wait_cycles(60);
    expect_register(REG_LAST_ERROR, {1'b1, 16'h0, 3'(CAUSE_FREE), 2'b00, 10'(tag)}, "LAST_ERROR after the sweep");
    expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT after the sweep");
    if (releases_total != releases_before) begin
      note($sformatf("%0d releases after completions to free parents", releases_total - releases_before));
    end

    // Errors of one cycle in several slices keep the lowest slice
    sub_case("same_cycle_errors");
    for (int trial = 0; trial < 6; trial++) begin
      int tags [4];
      int ports [8];
      int slices;
      int lowest;
      slices = trial < 3 ? 2 : 4;
      for (int port = 0; port < 8; port++) begin
        ports[port] = port;
      end
      for (int position = 7; position > 0; position--) begin
        int other;
        int held;
        other = random_below(position + 1);
        held = ports[position];
        ports[position] = ports[other];
        ports[other] = held;
      end
      lowest = slices == 2 ? trial % 3 : 0;
      for (int index = 0; index < slices; index++) begin
        tags[index] = ((lowest + index) << 8) | random_below(256);
        while (model.tag_owner.exists(tags[index])) begin
          tags[index] = ((lowest + index) << 8) | random_below(256);
        end
        add_item({32'hE000_0000 | 32'(index), 14'd10, 4'h2, 2'b00, 2'b00, 10'(tags[index])}, cycle + 2, ports[index], 0);
      end
      wait_cycles(60);
      for (int index = 1; index < slices; index++) begin
        if (port_accept_edge[ports[index]] != port_accept_edge[ports[0]]) begin
          note($sformatf("completions for errors in one cycle taken at edges %0d and %0d", port_accept_edge[ports[0]],
                         port_accept_edge[ports[index]]));
        end
      end
      expect_register(REG_LAST_ERROR, {1'b1, 16'h0, 3'(CAUSE_FREE), 2'b00, 10'(tags[0])}, "LAST_ERROR after errors in one cycle");
      wait_cycles(30);
    end
    expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT");

    // Complete heads held by a stall never time out
    sub_case("stall_no_timeout");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd16);
    dispatch_percent = 40;
    delay_max = 4;
    rel_mode = REL_LOW;
    gen_on = 1;
    wait_cycles(600);
    gen_on = 0;
    wait_cycles(200);
    drain(3000);
    expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT after a stall");
    traffic_defaults();
    dispatch_percent = 25;
    index_high = 47;
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);

    // Head timeout with other flows running
    sub_case("lost_unit");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd40);
    gen_on = 1;
    queue_dispatch(flow_in(1, 60), 3, PLAN_LOSE_LAST, cycle, lost);
    queue_dispatch(flow_in(1, 60), 2, PLAN_NORMAL, cycle, follower);
    wait_release(lost, 800);
    wait_release(follower, 400);
    if (release_edge.exists(lost) && model.parents.exists(lost) && !model.parents[lost].timed_out) begin
      note("parent with a lost unit was released without a timeout");
    end
    if (release_edge.exists(lost) && release_edge.exists(follower) && release_edge[follower] <= release_edge[lost]) begin
      note("follower of a timed-out parent released first");
    end
    wait_cycles(30);
    expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT");
    expect_register(REG_LAST_ERROR, {1'b1, 16'h0, 3'(CAUSE_TIMEOUT), 2'b00, 10'(model.parents[lost].tag)}, "LAST_ERROR after timeout");
    if (lost_word.exists(lost)) begin
      add_item(lost_word[lost], cycle, 3, lost);
    end
    wait_cycles(40);
    expect_register(REG_LAST_ERROR, {1'b1, 16'h0, 3'(CAUSE_FREE), 2'b00, 10'(model.parents[lost].tag)}, "LAST_ERROR after late unit");

    sub_case("timeout_no_unit");
    // Every tag of slice 2 has carried handles before, so a stale merge word would show
    gen_on = 0;
    drain(2000);
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
    slice_mask = 4'b0100;
    count_fixed = 4;
    gen_on = 1;
    while (model.dispatch_count < 400) begin
      @(posedge core_clk);
    end
    drain(3000);
    traffic_defaults();
    index_high = 47;
    dispatch_percent = 25;
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd30);
    gen_on = 1;
    parents_list.delete();
    for (int count = 1; count <= 4; count++) begin
      queue_dispatch(flow_in(2, 50 + count), count, PLAN_HOLD, cycle, empty);
      parents_list.push_back(empty);
    end
    foreach (parents_list[index]) begin
      wait_release(parents_list[index], 800);
    end

    sub_case("timeout_last_unit_in_flight");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd16);
    for (int offset = 36; offset <= 76; offset += 2) begin
      queue_dispatch(flow_in(offset % 4, 52 + (offset / 2) % 8), 2, PLAN_HOLD, cycle, lost);
      queue_dispatch(flow_in(offset % 4, 52 + (offset / 2) % 8), 2, PLAN_HOLD, cycle, follower);
      wait_tag(lost, 100);
      wait_tag(follower, 100);
      send_unit(lost, 0, offset % 8, cycle);
      send_unit(lost, 1, (offset + 1) % 8, tag_edge[lost] + offset);
      wait_release(lost, 400);
      send_unit(follower, 0, -1, cycle + 8);
      send_unit(follower, 1, -1, cycle + 10);
      wait_release(follower, 400);
      wait_cycles(20);
    end

    sub_case("lost_unit_idle_slice");
    gen_on = 0;
    drain(2000);
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd30);
    queue_dispatch(flow_in(3, 62), 2, PLAN_LOSE_LAST, cycle, lost);
    wait_release(lost, 600);
    if (release_edge.exists(lost) && model.parents.exists(lost) && !model.parents[lost].timed_out) begin
      note("parent with a lost unit in an idle slice was released without a timeout");
    end

    // Each slice in turn, alone, so that nothing else keeps its clock running. The write restarts
    // the tick just before the dispatch, so the head waits almost 4 periods and a missed tick shows.
    sub_case("timeout_every_slice");
    for (int slice = 0; slice < 4; slice++) begin
      cfg_write_register(REG_HEAD_TIMEOUT, 32'd200);
      queue_dispatch(flow_in(slice, 40 + slice), 2 + slice % 3, PLAN_LOSE_LAST, cycle, lost);
      timed_release(lost, 200);
      wait_cycles(30);
      expect_error_count(CAUSE_TIMEOUT, $sformatf("ERR_TIMEOUT_COUNT after a timeout in slice %0d", slice));
      if (model.parents[lost].tag >= 0) begin
        expect_register(REG_LAST_ERROR, {1'b1, 16'h0, 3'(CAUSE_TIMEOUT), 2'b00, 10'(model.parents[lost].tag)},
                        $sformatf("LAST_ERROR after a timeout in slice %0d", slice));
      end
    end

    // A lost unit in every flow, four flows of a slice per period, so that each engine keeps up with its expiries
    sub_case("timeout_every_flow");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd64);
    parents_list.delete();
    for (int index = 0; index < FLOWS_PER_SLICE; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_dispatch(flow_in(slice, index), 1 + random_below(3), PLAN_LOSE_LAST, cycle + 16 * index, serial);
        parents_list.push_back(serial);
      end
    end
    foreach (parents_list[index]) begin
      wait_release(parents_list[index], 16 * FLOWS_PER_SLICE + 8 * 64);
    end
    foreach (parents_list[index]) begin
      serial = parents_list[index];
      if (release_edge.exists(serial) && !model.parents[serial].timed_out) begin
        note($sformatf("parent %0d with a lost unit was released without a timeout", serial));
      end
      if (release_edge.exists(serial) && release_edge[serial] - model.parents[serial].accept_cycle < 3 * 64) begin
        note($sformatf("parent %0d of flow %0d timed out %0d cycles after its dispatch, under 3 periods", serial,
                       model.parents[serial].order_flow, release_edge[serial] - model.parents[serial].accept_cycle));
      end
    end
    wait_cycles(40);
    expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT after a timeout in every flow");

    timeout_rewrite();
    timeout_off_while_expired();
    timeout_meets_error();

    // A period of exactly 2^14
    sub_case("timeout_period_16384");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0000_4000);
    queue_dispatch(flow_in(2, 45), 3, PLAN_LOSE_LAST, cycle, lost);
    timed_release(lost, 32'h4000);
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
    finish_checks(3000);
  endtask

  // Long and random stalls on rel_ready, then a nearly full slice with fast tag reuse
  task automatic test_stalls();
    int held [$];
    int serial;
    int waited;
    power_on(0);
    enable_dispatch();
    traffic_defaults();
    dispatch_percent = 80;
    rel_mode = REL_RANDOM;
    rel_percent = 50;
    gen_on = 1;

    sub_case("random_stall");
    wait_cycles(1500);

    sub_case("full_slice_stall_1000");
    rel_mode = REL_LOW;
    waited = 0;
    while (disp_ready === 1'b1 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(1000);
    rel_mode = REL_RANDOM;
    rel_percent = 30;
    wait_cycles(800);
    rel_mode = REL_ALWAYS;
    drain(4000);

    sub_case("tag_reuse_full_slice");
    traffic_defaults();
    for (int index = 0; index < 250; index++) begin
      queue_dispatch(flow_in(0, index % 32), 1 + random_below(4), PLAN_HOLD, cycle, serial);
      held.push_back(serial);
    end
    waited = 0;
    while (dispatch_queue.size() != 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(20);
    expect_register(REG_PARENTS_IN_USE, 32'(model.unreleased[0]), "PARENTS_IN_USE_0 with parents held");
    slice_mask = 4'b0001;
    index_low = 32;
    count_fixed = 1;
    delay_max = 3;
    rel_mode = REL_RANDOM;
    rel_percent = 40;
    gen_on = 1;
    wait_cycles(1500);
    gen_on = 0;
    complete_held(held, 3000);
    rel_mode = REL_RANDOM;
    rel_percent = 60;
    wait_cycles(600);
    report_reuse("tag_reuse_full_slice");
    if (model.early_reuses == 0) begin
      note("no tag came back on disp_tag before the release that freed it was taken");
    end
    finish_checks(4000);
  endtask

  // Append to a flow in every cycle around the pop of its only parent
  task automatic scanner_races();
    int first;
    int second;
    int flow;
    sub_case("append_around_pop");
    for (int offset = -4; offset <= 20; offset++) begin
      flow = flow_in((offset + 4) % 4, 40 + (offset + 4) % 20);
      queue_dispatch(flow, 1, PLAN_HOLD, cycle, first);
      wait_tag(first, 100);
      send_unit(first, 0, 0, cycle + 6);
      queue_dispatch(flow, 1 + (offset + 4) % 2, PLAN_NORMAL, cycle + 6 + offset, second);
      wait_release(first, 200);
      wait_release(second, 200);
      wait_cycles(10);
    end

    sub_case("done_during_head_load");
    for (int offset = -4; offset <= 16; offset++) begin
      flow = flow_in((offset + 4) % 4, 20 + (offset + 4) % 20);
      queue_dispatch(flow, 1, PLAN_HOLD, cycle, first);
      queue_dispatch(flow, 1 + (offset + 4) % 3, PLAN_HOLD, cycle, second);
      wait_tag(first, 100);
      wait_tag(second, 100);
      send_unit(first, 0, 1, cycle + 4);
      for (int unit = 0; unit < model.parents[second].count; unit++) begin
        send_unit(second, unit, 2 + unit, cycle + 4 + offset);
      end
      wait_release(first, 200);
      wait_release(second, 200);
      wait_cycles(10);
    end
  endtask

  // Credits returned to a slice that has gone idle
  task automatic idle_credits();
    int serial;
    int list [$];
    sub_case("release_credit_idle_slice");
    for (int slice = 0; slice < 4; slice++) begin
      for (int trial = 0; trial < 7; trial++) begin
        rel_mode = REL_LOW;
        queue_dispatch(flow_in(slice, trial), 1, PLAN_NORMAL, cycle, serial);
        wait_tag(serial, 100);
        wait_cycles(60);
        rel_mode = REL_ALWAYS;
        wait_release(serial, 200);
        wait_cycles(60);
      end
    end

    sub_case("create_credit_idle_slice");
    for (int slice = 0; slice < 4; slice++) begin
      list.delete();
      for (int trial = 0; trial < 6; trial++) begin
        queue_dispatch(flow_in(slice, 10), 1, PLAN_NORMAL, cycle, serial);
        list.push_back(serial);
        wait_tag(serial, 100);
        wait_cycles(60);
      end
      for (int trial = 0; trial < 40; trial++) begin
        queue_dispatch(flow_in(slice, 11), 1 + trial % 4, PLAN_NORMAL, cycle, serial);
        list.push_back(serial);
      end
      foreach (list[index]) begin
        wait_release(list[index], 600);
      end
      wait_cycles(40);
    end
  endtask

  // New heads that completed earlier, under a completion in every cycle of every slice
  task automatic reread_saturation();
    int parents [4][2][$];
    int serial;
    int least;
    int rate;
    sub_case("reread_saturation");
    for (int round = 0; round < 40; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int flow = 0; flow < 2; flow++) begin
          queue_dispatch(flow_in(slice, 30 + flow), 4, PLAN_HOLD, cycle, serial);
          parents[slice][flow].push_back(serial);
        end
      end
    end
    while (dispatch_queue.size() != 0 || model.tag_wait_serial.size() != 0 || disp_pending) begin
      @(posedge core_clk);
    end

    // Each pair of a flow completes in reverse order, two ports feed each slice
    completions_paused = 1;
    port_affinity = 1;
    for (int pair = 0; pair < 20; pair++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int flow = 0; flow < 2; flow++) begin
          send_all_units(parents[slice][flow][2 * pair + 1], cycle);
          send_all_units(parents[slice][flow][2 * pair], cycle);
        end
      end
    end
    @(posedge core_clk);
    for (int slice = 0; slice < 4; slice++) begin
      waiting_cycles[slice] = 0;
      accepted_in_window[slice] = 0;
    end
    completions_paused = 0;
    measure_completions = 1;
    while (!bench_idle()) begin
      @(posedge core_clk);
    end
    measure_completions = 0;
    least = 100000;
    for (int slice = 0; slice < 4; slice++) begin
      rate = figure_mpps(accepted_in_window[slice], waiting_cycles[slice]);
      $display("  slice %0d: %0d completions in %0d cycles with completions waiting", slice, accepted_in_window[slice],
               waiting_cycles[slice]);
      if (rate < least) begin
        least = rate;
      end
    end
    $display("FIGURE reread_completion_mpps %0d", least);
    if (least < 880) begin
      note($sformatf("a slice took %0d M completions/s with one waiting for it in every cycle", least));
    end
    port_affinity = 0;
    drain(2000);
  endtask

  // Reserved bits, read-only, unmapped and misaligned addresses
  task automatic register_map();
    bit [15:0] unmapped [6];
    sub_case("register_map");
    expect_register(REG_LAST_ERROR, 32'h0, "LAST_ERROR before any error");
    expect_register(REG_STATUS, 32'h0000_001F, "STATUS when idle");
    cfg_write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h3, "CTRL reserved bits");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_HEAD_TIMEOUT, 32'hFFFF_FFFF, "HEAD_TIMEOUT holds 32 bits");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
    cfg_write_register(REG_CONFIG, 32'h1234_5678);
    expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG after a write");
    cfg_write_register(REG_DISPATCH_COUNT, 32'h5555_5555);
    expect_register(REG_DISPATCH_COUNT, 32'(model.dispatch_count), "DISPATCH_COUNT after a write");
    cfg_write_register(REG_PARENTS_IN_USE + 16'h4, 32'hFFFF_FFFF);
    expect_register(REG_PARENTS_IN_USE + 16'h4, 32'h0, "PARENTS_IN_USE_1 after a write");
    unmapped[0] = 16'h006C;
    unmapped[1] = 16'h002C;
    unmapped[2] = 16'h0068;
    unmapped[3] = 16'h0100;
    unmapped[4] = 16'h8000;
    unmapped[5] = 16'hFFFC;
    foreach (unmapped[index]) begin
      cfg_write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(unmapped[index], 32'h0, $sformatf("unmapped address %04x", unmapped[index]));
    end
    expect_register(16'h000F, 32'h0, "misaligned address 000F reads 0");
    cfg_write_register(16'h0002, 32'h0);
    expect_register(REG_CTRL, 32'h3, "CTRL unchanged by a write to misaligned address 0002");
    cfg_write_register(REG_CTRL, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL cleared");
    wait_cycles(4);
    if (disp_ready !== 1'b0) begin
      note("disp_ready high after CTRL.enable was cleared");
    end
    cfg_write_register(16'h0003, 32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL unchanged by a write to misaligned address 0003");
    cfg_write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h1, "CTRL set again");
    back_to_back_writes();
  endtask

  // Each request rises at the first edge that samples the previous acknowledge low
  task automatic back_to_back_writes();
    bit [31:0] values [3];
    bit [31:0] value;
    bit acked;
    sub_case("back_to_back_writes");
    for (int trial = 0; trial < 8; trial++) begin
      for (int index = 0; index < 3; index++) begin
        values[index] = 32'h4000_0000 | 32'($urandom & 32'h0FFF_FFFF);
      end
      cfg_write_register(REG_HEAD_TIMEOUT, values[0]);
      cfg_at_once = 1;
      cfg_write_register(REG_HEAD_TIMEOUT, values[1]);
      cfg_at_once = 1;
      cfg_read_register(REG_HEAD_TIMEOUT, value, acked);
      if (acked && value != values[1]) begin
        note($sformatf("HEAD_TIMEOUT reads %08x after writes of %08x and %08x back to back", value, values[0], values[1]));
      end
      cfg_at_once = 1;
      cfg_write_register(REG_CTRL, 32'(trial % 2));
      cfg_at_once = 1;
      cfg_write_register(REG_HEAD_TIMEOUT, values[2]);
      cfg_at_once = 1;
      expect_register(REG_CTRL, 32'(trial % 2), "CTRL written just before HEAD_TIMEOUT");
      cfg_at_once = 1;
      expect_register(REG_HEAD_TIMEOUT, values[2], "HEAD_TIMEOUT written just after CTRL");
    end
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
    cfg_write_register(REG_CTRL, 32'h1);
  endtask

  // In test mode the register port runs on core_clk, so the core half sees a request within a few of its own cycles
  task automatic register_map_test_mode();
    bit [31:0] patterns [4];
    sub_case("register_map_test_mode");
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      cfg_reset_pulse(CFG_RESET_NS);
      begin
        #(2.0);
        test_mode = 1'b1;
      end
    join
    wait_live();
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h2000_0000;
    patterns[2] = 32'hA5A5_5A5A;
    patterns[3] = 32'h5A5A_A5A5;
    foreach (patterns[index]) begin
      cfg_write_register(REG_HEAD_TIMEOUT, patterns[index]);
      expect_register(REG_HEAD_TIMEOUT, patterns[index], "HEAD_TIMEOUT in test mode");
    end
    cfg_write_register(REG_HEAD_TIMEOUT, 32'h0);
    cfg_write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h3, "CTRL in test mode");
    expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG in test mode");

    // Back to func through both resets
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      cfg_reset_pulse(CFG_RESET_NS);
      begin
        #(2.0);
        test_mode = 1'b0;
      end
    join
    wait_live();
    expect_register(REG_HEAD_TIMEOUT, 32'h0, "HEAD_TIMEOUT after leaving test mode");
    expect_register(REG_CTRL, 32'h0, "CTRL, ERROR_HOLD included, after leaving test mode");
    enable_dispatch();
  endtask

  // Enable toggles and counter reads beside the random traffic
  bit random_done;

  task automatic random_registers();
    int choice;
    int hold_turns;
    hold_turns = 0;
    error_hold_set = 0;
    while (!random_done) begin
      choice = random_below(7);
      case (choice)
        0: expect_counter_live(REG_DISPATCH_COUNT, "DISPATCH_COUNT");
        1: expect_counter_live(REG_RELEASE_COUNT, "RELEASE_COUNT");
        2: expect_counter_live(REG_COMPLETION_COUNT + 16'(4 * random_below(8)), "COMPLETION_COUNT");
        3: begin
          cfg_write_register(REG_CTRL, {30'h0, error_hold_set, 1'b0});
          wait_cycles(100 + random_below(300));
          cfg_write_register(REG_CTRL, {30'h0, error_hold_set, 1'b1});
        end
        4: expect_counter_live(REG_ERR_STATUS, "ERR_STATUS_COUNT");
        6: begin
          // ERROR_HOLD turned over every other time, and LAST_ERROR cleared in between
          hold_turns++;
          if (hold_turns % 2 == 1) begin
            error_hold_set = !error_hold_set;
            cfg_write_register(REG_CTRL, {30'h0, error_hold_set, 1'b1});
          end else begin
            cfg_write_register(REG_LAST_ERROR, 32'h8000_0000);
          end
        end
        default: expect_register(REG_CONFIG, {12'h000, 4'd4, 8'h00, 8'(FLOWS_PER_SLICE)}, "CONFIG");
      endcase
      wait_cycles(50 + random_below(200));
    end
  endtask

  // Protocol model finding 1, the create queue full while first units follow their tags at once
  task automatic create_queue_full();
    sub_case("create_queue_full");
    flow_mode = FLOW_FEW;
    few_flows.delete();
    for (int index = 0; index < 6; index++) begin
      few_flows.push_back(flow_in(2, 9));
    end
    for (int index = 0; index < 4; index++) begin
      few_flows.push_back(flow_in(2, 20 + index));
    end
    count_fixed = 0;
    delay_max = 0;
    default_plan = PLAN_TAG_CYCLE;
    gen_on = 1;
    wait_cycles(800);
    drain(3000);
    expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT after creates behind a full queue");
    traffic_defaults();
  endtask

  // Protocol model finding 2, a unit of a timed-out parent arrives after its tag was handed out again
  task automatic late_unit_after_reuse();
    int lost;
    int waited;
    int tag;
    sub_case("late_unit_after_reuse");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd30);
    queue_dispatch(flow_in(1, 20), 2, PLAN_LOSE_LAST, cycle, lost);
    wait_release(lost, 800);
    if (!model.parents.exists(lost) || !lost_word.exists(lost)) begin
      note("timed-out parent for the reuse case is missing");
      return;
    end
    tag = model.parents[lost].tag;

    // Timeout off for the turnover, so that heads of the loaded slice wait for their units
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
    watch_tag = tag;
    watch_serial = -1;

    // Turn slice 1 over until the tag comes back
    slice_mask = 4'b0010;
    count_fixed = 2;
    delay_max = 1;
    gen_on = 1;
    waited = 0;
    while (watch_serial < 0 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    gen_on = 0;
    if (watch_serial < 0) begin
      note($sformatf("tag %03x was not handed out again in %0d cycles", tag, waited));
      watch_tag = -1;
      return;
    end
    $display("  tag %03x handed out again to parent %0d after %0d cycles", tag, watch_serial, waited);

    // The late unit joins the new parent, whose own unit 1 is then a repeat
    add_item(lost_word[lost], cycle + 2, 2, lost);
    wait_cycles(30);
    send_unit(watch_serial, 0, 3, cycle);
    send_unit(watch_serial, 1, 4, cycle + 2);
    wait_release(watch_serial, 400);
    if (model.parents[watch_serial].handle[1] != lost_word[lost][63:32]) begin
      note("late unit was not taken as a unit of the new parent");
    end
    watch_tag = -1;
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
    drain(2000);
    expect_error_count(CAUSE_REPEAT, "ERR_REPEAT_COUNT after a late unit");
    traffic_defaults();
  endtask

  // Protocol model finding 3, completions of parents 2k and 2k+1, which share a merge row, a few cycles apart
  task automatic neighbour_rows();
    int held [$];
    int by_tag [int];
    int serial;
    int pairs;
    sub_case("neighbour_rows");
    for (int index = 0; index < 96; index++) begin
      queue_dispatch(flow_in(0, index % FLOWS_PER_SLICE), 2, PLAN_HOLD, cycle, serial);
      held.push_back(serial);
    end
    foreach (held[index]) begin
      wait_tag(held[index], 400);
      if (tag_edge.exists(held[index])) begin
        by_tag[model.parents[held[index]].tag] = held[index];
      end
    end
    pairs = 0;
    foreach (by_tag[tag]) begin
      if (tag % 2 == 0 && by_tag.exists(tag + 1)) begin
        for (int unit = 0; unit < 2; unit++) begin
          send_unit(by_tag[tag], unit, 2 * unit, cycle + 2 + 8 * unit);
          send_unit(by_tag[tag + 1], unit, 2 * unit + 1, cycle + 2 + 8 * unit + pairs % 5);
        end
        pairs++;
        wait_cycles(24);
      end
    end
    $display("  %0d pairs of neighbour parents completed", pairs);
    complete_held(held, 2000);
    drain(2000);
  endtask

  // Writes to every read-only register while traffic updates the counters, which must lose no event
  task automatic counter_write_under_traffic();
    bit [15:0] addresses [$];
    sub_case("counter_write_under_traffic");
    for (bit [15:0] address = REG_STATUS; address <= REG_RELEASE_COUNT; address += 4) begin
      addresses.push_back(address);
    end
    traffic_defaults();
    delay_max = 2;
    error_percent = 10;
    reserved_percent = 5;
    gen_on = 1;
    wait_cycles(100);
    foreach (addresses[index]) begin
      cfg_write_register(addresses[index], 32'h0);
      cfg_write_register(addresses[index], 32'hFFFF_FFFF);
    end
    drain(3000);
    check_counters();
    traffic_defaults();
  endtask

  // Units of a parent whose completions were taken at one edge, or at consecutive edges on one port
  function automatic bit units_together(int serial, bit one_port);
    rou_parent parent;
    if (!model.parents.exists(serial) || !accept_edges.exists(serial)) begin
      return 0;
    end
    parent = model.parents[serial];
    if (accept_edges[serial].size() != parent.count) begin
      return 0;
    end
    for (int index = 1; index < parent.count; index++) begin
      if (one_port) begin
        if (accept_ports[serial][index] != accept_ports[serial][0] || accept_edges[serial][index] != accept_edges[serial][index - 1] + 1) begin
          return 0;
        end
      end else if (accept_edges[serial][index] != accept_edges[serial][0]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic same_parent_cases();
    int first;
    int together;
    int parents;
    sub_case("same_parent_back_to_back");
    first = next_serial + 1;
    default_plan = PLAN_SAME_CYCLE;
    count_fixed = 4;
    slice_mask = 4'b0010;
    gen_on = 1;
    wait_cycles(400);
    slice_mask = 4'hF;
    wait_cycles(400);
    drain(3000);
    together = 0;
    parents = 0;
    for (int serial = first; serial <= next_serial; serial++) begin
      if (plan_of.exists(serial) && plan_of[serial] == PLAN_SAME_CYCLE) begin
        parents++;
        together += units_together(serial, 0);
      end
    end
    $display("  %0d of %0d parents had all four units taken at one edge on four ports", together, parents);
    if (together == 0) begin
      note("no parent had its units taken at one edge");
    end
    traffic_defaults();

    sub_case("same_parent_one_port");
    first = next_serial + 1;
    default_plan = PLAN_ONE_PORT;
    dispatch_percent = 30;
    gen_on = 1;
    wait_cycles(600);
    drain(3000);
    together = 0;
    parents = 0;
    for (int serial = first; serial <= next_serial; serial++) begin
      if (plan_of.exists(serial) && plan_of[serial] == PLAN_ONE_PORT && model.parents[serial].count > 1) begin
        parents++;
        together += units_together(serial, 1);
      end
    end
    $display("  %0d of %0d parents had their units taken at consecutive edges on one port", together, parents);
    if (together == 0) begin
      note("no parent had its units taken back to back on one port");
    end
    traffic_defaults();
  endtask

  // Releases at one per cycle while a dispatch is accepted in every cycle, so descriptor writes and
  // release reads meet on one bank. rel_ready stays high, so each read is two edges before its release.
  task automatic bank_meet();
    int held [$];
    int serial;
    sub_case("bank_meet");
    drain(2000);
    traffic_defaults();
    for (int index = 0; index < 192; index++) begin
      queue_dispatch(flow_in(index % 4, (index / 4) % FLOWS_PER_SLICE), 1, PLAN_HOLD, cycle, serial);
      held.push_back(serial);
    end
    while (dispatch_queue.size() != 0 || model.tag_wait_serial.size() != 0 || disp_pending) begin
      @(posedge core_clk);
    end
    write_bank_at.delete();
    read_bank_at.delete();
    bank_meets = 0;
    count_meets = 1;
    flow_mode = FLOW_BALANCED;
    count_fixed = 1;
    delay_max = 30;
    gen_on = 1;
    foreach (held[index]) begin
      send_all_units(held[index], cycle + index / 8);
    end
    wait_cycles(400);
    gen_on = 0;
    drain(3000);
    count_meets = 0;
    $display("  %0d descriptor writes met a release read on the same bank at the same edge", bank_meets);
    if (bank_meets == 0) begin
      note("no descriptor write met a release read on its bank");
    end
    traffic_defaults();
  endtask

  function automatic void report_reuse(string name);
    $display("  %s: %0d tags handed out again before the release that freed them was taken, %0d after, least gap %0d cycles",
             name, model.early_reuses, model.late_reuses, model.least_reuse_gap);
  endfunction

  task automatic test_directed();
    int serial;
    int held [$];
    int others [$];
    int first_now;
    int same_cycle;
    int waited;
    int flow;
    power_on(0);
    enable_dispatch();
    traffic_defaults();

    register_map();
    register_map_test_mode();

    sub_case("full_slice_dispatch");
    for (int index = 0; index < 360; index++) begin
      if (index % 4 == 3) begin
        queue_dispatch(flow_in(1 + index % 3, index % 64), 1 + random_below(4), PLAN_NORMAL, cycle, serial);
        others.push_back(serial);
      end else begin
        queue_dispatch(flow_in(0, index % 64), 1 + random_below(4), PLAN_HOLD, cycle, serial);
        held.push_back(serial);
      end
    end
    waited = 0;
    while (model.unreleased[0] < PARENTS_PER_SLICE - 2 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000) begin
      note($sformatf("slice 0 holds only %0d parents", model.unreleased[0]));
    end
    wait_cycles(100);
    if (disp_ready !== 1'b0) begin
      note("disp_ready high with slice 0 full");
    end
    expect_register(REG_PARENTS_IN_USE, 32'(model.unreleased[0]), "PARENTS_IN_USE_0 of a full slice");
    expect_register(REG_STATUS, 32'h0000_001D, "STATUS with slice 0 full");
    complete_held(held, 3000);
    drain(3000);

    sub_case("completion_in_tag_cycle");
    held.delete();
    for (int index = 0; index < 32; index++) begin
      queue_dispatch(random_below(model.order_flows()), 1 + random_below(4), index % 2 ? PLAN_FIRST_NOW : PLAN_TAG_CYCLE, cycle,
                     serial);
      held.push_back(serial);
    end
    first_now = 0;
    same_cycle = 0;
    foreach (held[index]) begin
      wait_release(held[index], 400);
      if (presented_edge.exists(held[index]) && tag_edge.exists(held[index])) begin
        if (presented_edge[held[index]] == tag_edge[held[index]] && index % 2 == 0) begin
          same_cycle++;
        end
        if (presented_edge[held[index]] == tag_edge[held[index]] + 1 && index % 2 == 1) begin
          first_now++;
        end
      end
    end
    $display("  %0d first units taken at the tag's edge, %0d at the edge after, of %0d each", same_cycle, first_now, held.size() / 2);
    if (first_now == 0 || same_cycle == 0) begin
      note("completions were not presented at the tag's edge and the one after");
    end
    drain(1000);

    sub_case("hot_flow");
    flow_mode = FLOW_HOT;
    hot_flow = random_below(model.order_flows());
    hot_percent = 50;
    count_fixed = 1;
    delay_max = 0;
    gen_on = 1;
    wait_cycles(1200);
    hot_percent = 100;
    wait_cycles(300);
    drain(3000);
    traffic_defaults();

    same_parent_cases();
    counter_write_under_traffic();
    bank_meet();
    reread_saturation();
    create_queue_full();
    late_unit_after_reuse();
    neighbour_rows();
    scanner_races();
    drain(1000);
    idle_credits();
    drain(1000);

    sub_case("tag_reuse");
    // Slice 3 turns over all its parents many times with stalls, so tags come back at once
    slice_mask = 4'b1000;
    count_fixed = 1;
    delay_max = 1;
    error_percent = 20;
    rel_mode = REL_RANDOM;
    rel_percent = 50;
    gen_on = 1;
    wait_cycles(1500);
    drain(3000);
    report_reuse("tag_reuse");
    traffic_defaults();

    sub_case("inputs_stop_after_head");
    for (int slice = 0; slice < 4; slice++) begin
      flow = flow_in(slice, 63);
      queue_dispatch(flow, 2, PLAN_HOLD, cycle, serial);
      wait_tag(serial, 100);
      send_unit(serial, 1, 5, cycle);
      wait_cycles(40);
      send_unit(serial, 0, slice, cycle + 1);
      wait_release(serial, 100);
      if (release_edge.exists(serial) && release_valid_edge[serial] - unit_edge[serial] > LATENCY_LIMIT) begin
        note($sformatf("release %0d cycles after the last completion", release_valid_edge[serial] - unit_edge[serial]));
      end
      wait_cycles(40);
    end
    finish_checks(3000);
  endtask

  // Reserved status bit and the release summary

  task automatic hold_parent(input int order_flow, input int count, output int serial);
    queue_dispatch(order_flow, count, PLAN_HOLD, cycle, serial);
    wait_tag(serial, 100);
  endtask

  function automatic int free_tag_in(int slice);
    int tag;
    tag = (slice << 8) | random_below(256);
    while (model.tag_owner.exists(tag)) begin
      tag = (slice << 8) | random_below(256);
    end
    return tag;
  endfunction

  task automatic expect_summary(input int serial, input bit timed, input bit [2:0] status, input string name);
    if (release_info.exists(serial) && release_info[serial][19:16] != {timed, status}) begin
      note($sformatf("%s: parent %0d released with rel_info[19:16] %x, expected %x", name, serial, release_info[serial][19:16],
                     {timed, status}));
    end
  endtask

  task automatic expect_last_error_of(input int cause, input int tag, input string name);
    expect_register(REG_LAST_ERROR, {1'b1, 16'h0, 3'(cause), 2'b00, 10'(tag)}, name);
  endtask

  task automatic status_register_map();
    sub_case("status_register_map");
    expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after reset");
    cfg_write_register(REG_ERR_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after a write");
    expect_register(16'h002A, 32'h0, "misaligned address 002A reads 0");
  endtask

  // Cause 6 alone leaves the merge word and the handles as they were
  task automatic reserved_alone();
    int serial;
    int port;
    rou_parent parent;
    bit [63:0] word;
    sub_case("reserved_alone");
    for (int slice = 0; slice < 4; slice++) begin
      hold_parent(flow_in(slice, 40 + slice), 2, serial);
      parent = model.parents[serial];
      port = (2 * slice + 1) % 8;
      add_item(status_word(parent, 0, 4'hF), cycle + 1, port, serial);
      wait_cycles(40);
      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after a completion with bit 17");
      expect_last_error_of(CAUSE_RESERVED, parent.tag, "LAST_ERROR after a completion with bit 17");
      add_item(status_word(parent, 0, 4'h0), cycle, port, serial);
      add_item(status_word(parent, 1, 4'h0), cycle + 4, port, serial);
      wait_release(serial, 200);
      expect_summary(serial, 0, 3'h0, "status of a dropped completion");
    end

    // Dropped and good words of one parent back to back on one port, through the merge bypass
    for (int slice = 0; slice < 4; slice++) begin
      hold_parent(flow_in(slice, 44 + slice), 3, serial);
      parent = model.parents[serial];
      port = slice;
      add_item(status_word(parent, 0, 4'h1), cycle + 1, port, serial);
      for (int unit = 1; unit < 3; unit++) begin
        add_item(status_word(parent, unit, 4'hE), cycle + 1, port, serial);
        add_item(status_word(parent, unit, 4'h0), cycle + 1, port, serial);
      end
      wait_release(serial, 200);
      expect_summary(serial, 0, 3'h1, "status after dropped words back to back");
    end
    wait_cycles(30);
    expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after dropped words back to back");

    cfg_write_register(REG_ERR_STATUS, 32'h0);
    expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after a write of 0");
  endtask

  // Bit 17 on a completion that also meets cause 1, 2, 3 or 4 counts under the lower cause alone
  task automatic reserved_with_lower_causes();
    int serial;
    int slice;
    int cause;
    int count;
    int tag;
    bit [31:0] status_before;
    bit [31:0] status_after;
    bit acked;
    rou_parent parent;
    bit [63:0] word;
    sub_case("reserved_with_lower_causes");
    for (int trial = 0; trial < 16; trial++) begin
      cause = 1 + trial % 4;
      slice = (trial % 4 + trial / 4) % 4;
      serial = -1;
      cfg_read_register(REG_ERR_STATUS, status_before, acked);
      case (cause)
        CAUSE_FREE: begin
          tag = free_tag_in(slice);
          word = {32'hA600_0000 | 32'(trial), 14'd20, 4'h8 | 4'(trial), 2'(trial), 2'(trial / 4), 10'(tag)};
        end
        CAUSE_COUNT: begin
          count = 1 + random_below(4);
          hold_parent(flow_in(slice, 24 + trial), count, serial);
          parent = model.parents[serial];
          word = reserved_word(parent, random_below(count));
          word[13:12] = 2'(count + random_below(3));
        end
        CAUSE_RANGE: begin
          count = 1 + random_below(3);
          hold_parent(flow_in(slice, 24 + trial), count, serial);
          parent = model.parents[serial];
          word = reserved_word(parent, count + random_below(4 - count));
        end
        default: begin
          count = 2 + random_below(3);
          hold_parent(flow_in(slice, 24 + trial), count, serial);
          parent = model.parents[serial];
          add_item(status_word(parent, 0, 4'h2), cycle, trial % 8, serial);
          wait_cycles(30);
          word = reserved_word(parent, 0);
        end
      endcase
      if (serial >= 0) begin
        tag = model.parents[serial].tag;
      end
      add_item(word, cycle + 1, trial % 8, serial);
      wait_cycles(40);
      expect_error_count(cause, $sformatf("error counter of cause %0d after a completion with it and bit 17", cause));
      expect_error_count(CAUSE_RESERVED, $sformatf("ERR_STATUS_COUNT after cause %0d with bit 17", cause));
      cfg_read_register(REG_ERR_STATUS, status_after, acked);
      if (acked && status_after != status_before) begin
        note($sformatf("ERR_STATUS_COUNT went from %0d to %0d over a completion of cause %0d with bit 17", status_before,
                       status_after, cause));
      end
      expect_last_error_of(cause, tag, $sformatf("LAST_ERROR after cause %0d with bit 17", cause));
      if (serial >= 0) begin
        send_all_units(serial, cycle);
        wait_release(serial, 200);
        expect_summary(serial, 0, model.parents[serial].unit_status[0][2:0] | model.parents[serial].unit_status[1][2:0]
                       | model.parents[serial].unit_status[2][2:0] | model.parents[serial].unit_status[3][2:0],
                       "status after a dropped completion");
      end
    end
  endtask

  // Cause 6 in several slices in one cycle, alone and beside other causes
  task automatic reserved_same_cycle();
    int held [4];
    int ports [8];
    int kinds [4];
    int tags [4];
    int lowest;
    int used;
    rou_parent parent;
    bit [63:0] word;
    sub_case("reserved_same_cycle");
    for (int slice = 0; slice < 4; slice++) begin
      hold_parent(flow_in(slice, 50), 2, held[slice]);
      parent = model.parents[held[slice]];
      add_item(status_word(parent, 0, 4'h4), cycle, slice, held[slice]);
    end
    wait_cycles(40);
    for (int trial = 0; trial < 12; trial++) begin
      for (int port = 0; port < 8; port++) begin
        ports[port] = port;
      end
      for (int position = 7; position > 0; position--) begin
        int other;
        int swap;
        other = random_below(position + 1);
        swap = ports[position];
        ports[position] = ports[other];
        ports[other] = swap;
      end

      // Kinds: 0 cause 6, 1 a repeat with bit 17 (cause 4), 2 a free parent (cause 1), 3 a wrong count (cause 2),
      // 4 no completion
      for (int slice = 0; slice < 4; slice++) begin
        if (trial < 3) begin
          kinds[slice] = 0;
        end else if (trial < 9) begin
          kinds[slice] = (trial + slice) % 4;
        end else begin
          kinds[slice] = (slice + trial) % 3 == 0 ? 4 : (slice + trial) % 2 == 0 ? 0 : 3;
        end
      end
      lowest = -1;
      used = 0;
      for (int slice = 0; slice < 4; slice++) begin
        parent = model.parents[held[slice]];
        tags[slice] = parent.tag;
        case (kinds[slice])
          0: word = reserved_word(parent, 1);
          1: begin
            word = reserved_word(parent, 0);
            word[63] = ~word[63];
          end
          2: begin
            tags[slice] = free_tag_in(slice);
            word = {32'hA700_0000 | 32'(trial), 14'd30, 4'h3, 2'b01, 2'b00, 10'(tags[slice])};
          end
          3: begin
            word = status_word(parent, 1, 4'h0);
            word[13:12] = 2'b10;
          end
          default: continue;
        endcase
        add_item(word, cycle + 2, ports[used], kinds[slice] == 2 ? 0 : held[slice]);
        used++;
        if (lowest < 0) begin
          lowest = slice;
        end
      end
      wait_cycles(60);
      for (int index = 1; index < used; index++) begin
        if (port_accept_edge[ports[index]] != port_accept_edge[ports[0]]) begin
          note($sformatf("completions for errors in one cycle taken at edges %0d and %0d", port_accept_edge[ports[0]],
                         port_accept_edge[ports[index]]));
        end
      end
      expect_last_error_of(kinds[lowest] == 0 ? CAUSE_RESERVED : kinds[lowest] == 1 ? CAUSE_REPEAT :
                           kinds[lowest] == 2 ? CAUSE_FREE : CAUSE_COUNT, tags[lowest], "LAST_ERROR after errors in one cycle");
      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after errors in one cycle");
      expect_error_count(CAUSE_REPEAT, "ERR_REPEAT_COUNT after errors in one cycle");
      expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT after errors in one cycle");
      expect_error_count(CAUSE_COUNT, "ERR_COUNT_COUNT after errors in one cycle");
    end
    for (int slice = 0; slice < 4; slice++) begin
      send_all_units(held[slice], cycle);
    end
    for (int slice = 0; slice < 4; slice++) begin
      wait_release(held[slice], 200);
      expect_summary(held[slice], 0, model.parents[held[slice]].unit_status[0][2:0] | model.parents[held[slice]].unit_status[1][2:0],
                     "status after errors in one cycle");
    end
  endtask

  // The last unit a parent needs comes with bit 17, so the parent waits for its head timeout
  task automatic reserved_last_unit();
    int serial;
    int count;
    int port;
    bit [2:0] merged;
    bit [3:0] status;
    rou_parent parent;
    bit [63:0] retry;
    sub_case("reserved_last_unit");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd40);
    for (int trial = 0; trial < 12; trial++) begin
      count = 1 + trial % 4;
      port = (trial * 3) % 8;
      hold_parent(flow_in(trial % 4, 36 + trial % 8), count, serial);
      parent = model.parents[serial];
      merged = 0;
      for (int unit = 0; unit < count - 1; unit++) begin
        status = 4'(random_below(8));
        merged = merged | status[2:0];
        add_item(status_word(parent, unit, status), cycle + unit, port, serial);
      end
      add_item(status_word(parent, count - 1, {1'b1, ~merged}), cycle + count, port, serial);
      retry = status_word(parent, count - 1, 4'h0);
      if (trial >= 8) begin
        // Sent again with bit 17 clear before the timeout can start
        add_item(retry, cycle + count + 10, port, serial);
      end
      wait_release(serial, 800);
      if (trial >= 8) begin
        expect_summary(serial, 0, merged, "parent whose last unit came again without bit 17");
        continue;
      end
      if (release_edge.exists(serial) && !model.parents[serial].timed_out) begin
        note($sformatf("parent %0d whose last unit had bit 17 was released without a timeout", serial));
      end
      expect_summary(serial, 1, merged, "parent timed out after its last unit had bit 17");
      wait_cycles(30);
      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after a last unit with bit 17");
      expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT after a last unit with bit 17");
      expect_last_error_of(CAUSE_TIMEOUT, parent.tag, "LAST_ERROR after a last unit with bit 17");

      // The retry now meets a free parent
      add_item(retry, cycle, port, serial);
      wait_cycles(40);
      expect_error_count(CAUSE_FREE, "ERR_FREE_COUNT after a unit sent again after the timeout");
    end
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
  endtask

  // Timed-out parents whose arrived units all had status 0, or that received none
  task automatic timeout_status_zero();
    int parents [$];
    int serial;
    int index;
    rou_parent parent;
    sub_case("timeout_status_zero");
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd40);
    index = 0;
    for (int count = 1; count <= 4; count++) begin
      for (int arrived = 0; arrived < count; arrived++) begin
        hold_parent(flow_in(index % 4, 52 + index / 4), count, serial);
        parent = model.parents[serial];
        for (int unit = 0; unit < arrived; unit++) begin
          add_item(status_word(parent, unit, 4'h0), cycle + unit, -1, serial);
        end
        parents.push_back(serial);
        index++;
      end
    end
    foreach (parents[position]) begin
      wait_release(parents[position], 800);
      expect_summary(parents[position], 1, 3'h0, "timed-out parent with status 0");
    end
    cfg_write_register(REG_HEAD_TIMEOUT, 32'd0);
    wait_cycles(30);
    expect_error_count(CAUSE_TIMEOUT, "ERR_TIMEOUT_COUNT after timeouts with status 0");
  endtask

  // Complete parents whose units OR to 7
  task automatic complete_status_seven();
    bit [3:0] patterns [7][4];
    int counts [7];
    int serial;
    int parents [$];
    rou_parent parent;
    sub_case("complete_status_seven");
    counts = '{1, 2, 2, 3, 4, 4, 3};
    patterns = '{'{4'h7, 4'h0, 4'h0, 4'h0}, '{4'h3, 4'h4, 4'h0, 4'h0}, '{4'h5, 4'h2, 4'h0, 4'h0}, '{4'h1, 4'h2, 4'h4, 4'h0},
                 '{4'h1, 4'h2, 4'h4, 4'h0}, '{4'h0, 4'h0, 4'h7, 4'h0}, '{4'h6, 4'h1, 4'h0, 4'h0}};
    for (int trial = 0; trial < 14; trial++) begin
      hold_parent(flow_in(trial % 4, 20 + trial), counts[trial % 7], serial);
      parent = model.parents[serial];
      for (int unit = 0; unit < parent.count; unit++) begin
        // Second round: every unit at one edge on its own port
        add_item(status_word(parent, unit, patterns[trial % 7][unit]), trial < 7 ? cycle + random_below(6) : cycle + 1,
                 trial < 7 ? -1 : (trial + unit) % 8, serial);
      end
      parents.push_back(serial);
    end
    foreach (parents[position]) begin
      wait_release(parents[position], 400);
      expect_summary(parents[position], 0, 3'h7, "complete parent whose units OR to 7");
    end
  endtask

  // ERR_STATUS_COUNT read while four slices count a cause 6 in every cycle
  task automatic status_count_live();
    int held [4];
    longint stop_at;
    bit [31:0] value;
    bit [31:0] previous;
    bit acked;
    int reads;
    sub_case("status_count_live");
    for (int slice = 0; slice < 4; slice++) begin
      hold_parent(flow_in(slice, 58), 2, held[slice]);
    end
    for (int step = 0; step < 600; step++) begin
      for (int slice = 0; slice < 4; slice++) begin
        add_item(reserved_word(model.parents[held[slice]], step % 2), cycle + 2 + step, 2 * slice, held[slice]);
      end
    end
    stop_at = cycle + 560;
    previous = 0;
    reads = 0;
    wait_cycles(40);
    while (cycle < stop_at) begin
      cfg_read_register(REG_ERR_STATUS, value, acked);
      if (!acked) begin
        continue;
      end
      reads++;
      if (longint'(value) < request_count || longint'(value) > ack_count) begin
        note($sformatf("ERR_STATUS_COUNT reads %0d while it counts, expected %0d to %0d", value, request_count, ack_count));
      end
      if (value <= previous) begin
        note($sformatf("ERR_STATUS_COUNT reads %0d after %0d while four slices count", value, previous));
      end
      previous = value;
    end
    $display("  %0d reads of ERR_STATUS_COUNT while it counted, the last %0d", reads, previous);
    while (!bench_idle()) begin
      @(posedge core_clk);
    end
    wait_cycles(40);
    expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT after four slices counted");
    for (int slice = 0; slice < 4; slice++) begin
      send_all_units(held[slice], cycle);
    end
    for (int slice = 0; slice < 4; slice++) begin
      wait_release(held[slice], 200);
    end
  endtask

  // A core reset while cause 6 events stream from every slice
  task automatic reset_with_reserved();
    int held [4];
    rou_parent parent;
    sub_case("reset_with_reserved");
    for (int trial = 0; trial < 6; trial++) begin
      for (int slice = 0; slice < 4; slice++) begin
        hold_parent(flow_in(slice, 60 + trial % 4), 2, held[slice]);
      end
      for (int step = 0; step < 200; step++) begin
        for (int slice = 0; slice < 4; slice++) begin
          add_item(reserved_word(model.parents[held[slice]], 1), cycle + 2 + step, (2 * slice + trial) % 8, held[slice]);
        end
      end
      wait_cycles(30 + 5 * trial);
      #(0.2 * period_ns * (1 + trial % 4));
      model.context_name = $sformatf("reset_with_reserved %0d", trial);
      core_reset_pulse(CORE_RESET_CYCLES);
      expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT after a core reset among cause 6 events");
      expect_register(REG_LAST_ERROR, 32'h0, "LAST_ERROR after a core reset among cause 6 events");
      wait_cycles(60);
      expect_register(REG_ERR_STATUS, 32'h0, "ERR_STATUS_COUNT 60 cycles after a core reset");
      expect_register(REG_ERR_REPEAT, 32'h0, "ERR_REPEAT_COUNT after a core reset");

      // Counting starts again from zero
      enable_dispatch();
      for (int slice = 0; slice < 4; slice++) begin
        hold_parent(flow_in(slice, 60 + trial % 4), 2, held[slice]);
        parent = model.parents[held[slice]];
        for (int repeat_index = 0; repeat_index <= trial; repeat_index++) begin
          add_item(reserved_word(parent, repeat_index % 2), cycle + 1, slice, held[slice]);
        end
      end
      wait_cycles(60);
      expect_error_count(CAUSE_RESERVED, "ERR_STATUS_COUNT counting again after a core reset");
      for (int slice = 0; slice < 4; slice++) begin
        send_all_units(held[slice], cycle);
      end
      for (int slice = 0; slice < 4; slice++) begin
        wait_release(held[slice], 200);
      end
    end
  endtask

  task automatic test_status();
    power_on(0);
    enable_dispatch();
    traffic_defaults();

    status_register_map();
    reserved_alone();
    reserved_with_lower_causes();
    reserved_same_cycle();
    reserved_last_unit();
    timeout_status_zero();
    complete_status_seven();
    status_count_live();
    reset_with_reserved();

    // Malformed words and other errors beside traffic, with live reads, ERROR_HOLD set for a while and
    // LAST_ERROR cleared under it
    sub_case("reserved_traffic");
    dispatch_percent = 40;
    error_percent = 5;
    reserved_percent = 5;
    gen_on = 1;
    for (int read = 0; read < 12; read++) begin
      wait_cycles(40 + random_below(80));
      expect_counter_live(REG_ERR_STATUS, "ERR_STATUS_COUNT beside traffic");
      if (read == 4) begin
        cfg_write_register(REG_CTRL, 32'h3);
      end
      if (read == 8) begin
        cfg_write_register(REG_LAST_ERROR, 32'h8000_0000);
      end
    end
    cfg_write_register(REG_CTRL, 32'h1);
    finish_checks(3000);
  endtask

  // Random traffic with settings that change every few hundred cycles
  task automatic test_random();
    power_on(seed % 2 == 0);
    enable_dispatch();
    if (seed % 3 == 0) begin
      // Lost units among the injected errors, recovered by the head timeout
      cfg_write_register(REG_HEAD_TIMEOUT, 32'(100 + random_below(100)));
    end
    traffic_defaults();
    gen_on = 1;
    random_done = 0;
    fork
      random_registers();
      begin
        random_phases();
        random_done = 1;
      end
    join
    cfg_write_register(REG_CTRL, 32'h1);
    finish_checks(5000);
  endtask

  task automatic random_phases();
    for (int phase = 0; phase < 10; phase++) begin
      traffic_defaults();
      gen_on = 1;
      dispatch_percent = 20 + random_below(81);
      flow_mode = random_below(4);
      slice_mask = 1 + random_below(15);
      hot_flow = random_below(model.order_flows());
      hot_percent = random_below(100);
      few_flows.delete();
      for (int index = 0; index < 1 + random_below(6); index++) begin
        few_flows.push_back(random_below(model.order_flows()));
      end
      count_fixed = random_below(5);
      delay_max = random_below(24);
      error_percent = random_below(3) == 0 ? random_below(10) : 0;
      reserved_percent = random_below(3) == 0 ? 0 : 1 + random_below(3);
      rel_mode = random_below(3);
      rel_percent = 10 + random_below(90);
      if (random_below(4) == 0) begin
        default_plan = PLAN_SAME_CYCLE;
      end
      $display("  phase %0d: dispatch %0d%%, flows %0d, count %0d, delay %0d, errors %0d%%, reserved bit %0d%%, release mode %0d",
               phase, dispatch_percent, flow_mode, count_fixed, delay_max, error_percent, reserved_percent, rel_mode);
      wait_cycles(400);
    end
  endtask

  // Main

  task automatic report_and_finish();
    $display("FIGURE cycles %0d", cycle);
    if (model.mismatches == 0 && assertion_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, %0d assertion failures in %s", model.mismatches, assertion_failures, test_name);
      $error("testbench %s failed", test_name);
    end
    $finish;
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "latency": test_latency();
      "one_slice": test_one_slice();
      "resets": test_resets();
      "errors": test_errors();
      "stalls": test_stalls();
      "directed": test_directed();
      "random": test_random();
      "status": test_status();
      default: note($sformatf("unknown test %s", test_name));
    endcase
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
    reset_seen = 0;
    cfg_reset_seen = 0;
    judged = 0;
    judged_before_reset = 0;
    reset_edges = 0;
    live_from = 0;
    quiet_until = 0;
    core_resets = 0;
    next_serial = 0;
    balanced_index = 0;
    watch_tag = -1;
    watch_serial = -1;
    disp_pending = 0;
    disp_word = '0;
    disp_plan = PLAN_NORMAL;
    for (int port = 0; port < 8; port++) begin
      presenting[port] = 0;
      presented[port] = '0;
    end
    measure_completions = 0;
    measure_releases = 0;
    for (int slice = 0; slice < 4; slice++) begin
      waiting_cycles[slice] = 0;
      accepted_in_window[slice] = 0;
    end
    release_wait_cycles = 0;
    releases_in_window = 0;
    releases_total = 0;
    rel_valid_since = 0;
    rel_valid_before = 0;
    cfg_phase = 0;
    cfg_abort = 0;
    cfg_at_once = 0;
    request_count = 0;
    ack_count = 0;
    count_meets = 0;
    bank_meets = 0;
    for (int port = 0; port < 8; port++) begin
      port_accept_edge[port] = -1;
    end
    last_ack_cycle = 0;
    request_cycle = 0;
    error_hold_set = 0;
    zero_length_resends = 0;
    head_timeout_value = 0;
    enable_off_known = 1;
    enable_off_from = 0;
    traffic_defaults();

    run_selected();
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
