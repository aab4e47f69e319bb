// Shumen-ULE top-level testbench

module shumen_ule_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import shumen_ref_pkg::*;

  localparam int LANES = 4;
  localparam real NOMINAL_LINE_PERIOD = 3.4303;
  localparam int WORKLOAD_TARGET = 4660;
  localparam logic [31:0] NO_TAG = 32'hFFFFFFFF;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.8333;
  real tx_period = NOMINAL_LINE_PERIOD;
  real tx_phase = 1.31;
  real rx_period [LANES];
  real rx_phase [LANES] = '{0.10, 0.42, 0.23, 0.57};
  real rx_ppm [LANES] = '{120.0, 135.0, 110.0, 128.0};
  real tx_ppm = 90.0;
  real watchdog_ns = 60000.0;
  bit settings_ready = 0;

  random_source rng;
  device_link device;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit rx_running [LANES] = '{1, 1, 1, 1};
  real rx_next_rise [LANES];
  longint core_cycles = 0;

  // RMMI
  logic [31:0] rx_data [LANES];
  logic [3:0] rx_kflag [LANES];
  logic rx_burst [LANES];
  logic [31:0] tx_data [LANES];
  logic [3:0] tx_kflag [LANES];
  logic tx_burst [LANES];

  // streams
  logic [63:0] axis_stim_tdata = '0;
  logic [7:0] axis_stim_tkeep = '0;
  logic axis_stim_tlast = 1'b0;
  logic axis_stim_tuser = 1'b0;
  logic axis_stim_tvalid = 1'b0;
  logic axis_stim_tready;
  logic [63:0] axis_exp_tdata = '0;
  logic [7:0] axis_exp_tkeep = '0;
  logic axis_exp_tlast = 1'b0;
  logic axis_exp_tuser = 1'b0;
  logic axis_exp_tvalid = 1'b0;
  logic axis_exp_tready;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;

  logic [7:0] scan_out;

  shumen_ule dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out),
    .rx_clk0          (rx_clk[0]),
    .rx_clk1          (rx_clk[1]),
    .rx_clk2          (rx_clk[2]),
    .rx_clk3          (rx_clk[3]),
    .rx_rst_n0        (rx_rst_n[0]),
    .rx_rst_n1        (rx_rst_n[1]),
    .rx_rst_n2        (rx_rst_n[2]),
    .rx_rst_n3        (rx_rst_n[3]),
    .rmmi_rx0_data    (rx_data[0]),
    .rmmi_rx1_data    (rx_data[1]),
    .rmmi_rx2_data    (rx_data[2]),
    .rmmi_rx3_data    (rx_data[3]),
    .rmmi_rx0_kflag   (rx_kflag[0]),
    .rmmi_rx1_kflag   (rx_kflag[1]),
    .rmmi_rx2_kflag   (rx_kflag[2]),
    .rmmi_rx3_kflag   (rx_kflag[3]),
    .rmmi_rx0_burst   (rx_burst[0]),
    .rmmi_rx1_burst   (rx_burst[1]),
    .rmmi_rx2_burst   (rx_burst[2]),
    .rmmi_rx3_burst   (rx_burst[3]),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .rmmi_tx0_data    (tx_data[0]),
    .rmmi_tx1_data    (tx_data[1]),
    .rmmi_tx2_data    (tx_data[2]),
    .rmmi_tx3_data    (tx_data[3]),
    .rmmi_tx0_kflag   (tx_kflag[0]),
    .rmmi_tx1_kflag   (tx_kflag[1]),
    .rmmi_tx2_kflag   (tx_kflag[2]),
    .rmmi_tx3_kflag   (tx_kflag[3]),
    .rmmi_tx0_burst   (tx_burst[0]),
    .rmmi_tx1_burst   (tx_burst[1]),
    .rmmi_tx2_burst   (tx_burst[2]),
    .rmmi_tx3_burst   (tx_burst[3]),
    .axis_stim_tdata  (axis_stim_tdata),
    .axis_stim_tkeep  (axis_stim_tkeep),
    .axis_stim_tlast  (axis_stim_tlast),
    .axis_stim_tuser  (axis_stim_tuser),
    .axis_stim_tvalid (axis_stim_tvalid),
    .axis_stim_tready (axis_stim_tready),
    .axis_exp_tdata   (axis_exp_tdata),
    .axis_exp_tkeep   (axis_exp_tkeep),
    .axis_exp_tlast   (axis_exp_tlast),
    .axis_exp_tuser   (axis_exp_tuser),
    .axis_exp_tvalid  (axis_exp_tvalid),
    .axis_exp_tready  (axis_exp_tready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack)
  );

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    real edge_time;
    wait (settings_ready);
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : tx_clock
    real edge_time;
    wait (settings_ready);
    edge_time = tx_phase;
    forever begin
      #(edge_time - $realtime);
      tx_clk = ~tx_clk;
      edge_time = edge_time + tx_period / 2.0;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // ---------------------------------------------------------------------------
  // Receive lanes: the device's line, dealt over four lanes with skew

  typedef struct packed {
    logic        burst;
    logic        k;
    logic [7:0]  data;
    logic [31:0] tag;
  } lane_symbol_t;

  lane_symbol_t lane_queue [LANES][$];
  bit lane_in_burst [LANES] = '{0, 0, 0, 0};
  int lane_group [LANES] = '{0, 0, 0, 0};
  logic [15:0] lane_scrambler [LANES];
  logic [3:0][35:0] group_store [$];
  int group_base = 0;
  int groups_made = 0;
  int burst_end = -1;
  bit track_capture = 0;
  real group_capture [int];
  int group_lanes [int];
  int skew_limit = 8;
  real burst_spread = 0.0;
  int burst_late_lane = 0;

  function automatic void make_group();
    pair_t group [8];
    logic [3:0][35:0] words;
    for (int position = 0; position < 8; position++)
      group[position] = device.next_pair(groups_made, position);
    for (int lane = 0; lane < LANES; lane++)
      words[lane] = lane_word_of(group, lane);
    group_store.push_back(words);
    groups_made++;
  endfunction

  function automatic void trim_groups();
    int oldest;
    oldest = groups_made;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_in_burst[lane] && lane_group[lane] < oldest)
        oldest = lane_group[lane];
    while (group_base < oldest) begin
      void'(group_store.pop_front());
      group_base++;
    end
  endfunction

  function automatic void push_idle(int lane);
    lane_symbol_t symbol;
    symbol = '{burst: 1'b0, k: 1'b0, data: 8'h00, tag: NO_TAG};
    lane_queue[lane].push_back(symbol);
  endfunction

  function automatic void lane_refill(int lane);
    logic [35:0] word;
    lane_symbol_t symbol;
    while (lane_queue[lane].size() < 4) begin
      if (lane_in_burst[lane] && burst_end >= 0 && lane_group[lane] >= burst_end)
        lane_in_burst[lane] = 0;
      if (!lane_in_burst[lane]) begin
        push_idle(lane);
        while (lane_queue[lane].size() % 4 != 0)
          push_idle(lane);
      end else begin
        while (lane_group[lane] >= groups_made)
          make_group();
        word = group_store[lane_group[lane] - group_base][lane];
        for (int index = 0; index < 4; index++) begin
          symbol.burst = 1'b1;
          symbol.k = word[32 + index];
          symbol.data = word[8 * index +: 8];
          if (!symbol.k)
            symbol.data = symbol.data ^ lane_scrambler[lane][15:8];
          lane_scrambler[lane] = scrambler_advance(lane_scrambler[lane]);
          symbol.tag = (index == 3) ? lane_group[lane] : NO_TAG;
          lane_queue[lane].push_back(symbol);
        end
        lane_group[lane]++;
        trim_groups();
      end
    end
  endfunction

  // open a burst with the markers skew symbols apart, at a set word offset where offset >= 0
  function automatic void burst_open(int skew [LANES], int offset [LANES], real lead = 2.0);
    real symbol_time [LANES];
    real first_slot [LANES];
    real marker_time [LANES];
    int pad [LANES];
    real start;
    real earliest;
    real latest;
    int late_lane;
    lane_symbol_t symbol;

    start = $realtime + lead * NOMINAL_LINE_PERIOD;
    for (int lane = 0; lane < LANES; lane++) begin
      symbol_time[lane] = rx_period[lane] / 4.0;
      first_slot[lane] = rx_next_rise[lane] + lane_queue[lane].size() * symbol_time[lane];
      pad[lane] = int'((start + skew[lane] * symbol_time[lane] - first_slot[lane]) / symbol_time[lane] + 0.5);
      if (pad[lane] < 0)
        pad[lane] = 0;
      if (offset[lane] >= 0)
        while ((lane_queue[lane].size() + pad[lane]) % 4 != offset[lane])
          pad[lane]++;
      marker_time[lane] = first_slot[lane] + pad[lane] * symbol_time[lane];
    end

    // hold the spread to the eight symbols of the deskew budget, or to the run's own limit
    if (offset[0] < 0) begin
      for (int pass = 0; pass < 4; pass++) begin
        earliest = marker_time[0];
        latest = marker_time[0];
        late_lane = 0;
        for (int lane = 1; lane < LANES; lane++) begin
          if (marker_time[lane] < earliest)
            earliest = marker_time[lane];
          if (marker_time[lane] > latest) begin
            latest = marker_time[lane];
            late_lane = lane;
          end
        end
        if (latest - earliest > skew_limit * symbol_time[late_lane] + 0.001 && pad[late_lane] > 0) begin
          pad[late_lane]--;
          marker_time[late_lane] = marker_time[late_lane] - symbol_time[late_lane];
        end
      end
    end

    // record the spread the markers go out with
    earliest = marker_time[0];
    latest = marker_time[0];
    late_lane = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (marker_time[lane] < earliest)
        earliest = marker_time[lane];
      if (marker_time[lane] > latest) begin
        latest = marker_time[lane];
        late_lane = lane;
      end
    end
    burst_spread = (latest - earliest) / symbol_time[late_lane];
    burst_late_lane = late_lane;

    for (int lane = 0; lane < LANES; lane++) begin
      repeat (pad[lane])
        push_idle(lane);
      for (int index = 0; index < 4; index++) begin
        symbol = '{burst: 1'b1, k: 1'b1, data: (index == 0) ? MK0 : MK1, tag: NO_TAG};
        lane_queue[lane].push_back(symbol);
      end
      lane_scrambler[lane] = SCRAMBLER_SEED;
      lane_group[lane] = groups_made;
      lane_in_burst[lane] = 1;
    end
    burst_end = -1;
  endfunction

  function automatic void burst_open_skewed(int skew0, int skew1, int skew2, int skew3, real lead = 2.0);
    int skew [LANES];
    int offset [LANES];
    skew = '{skew0, skew1, skew2, skew3};
    offset = '{-1, -1, -1, -1};
    burst_open(skew, offset, lead);
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_in_burst[lane])
        return 0;
      foreach (lane_queue[lane][index])
        if (lane_queue[lane][index].burst)
          return 0;
    end
    return 1;
  endfunction

  // hold the device's next frame back and let the one on the line finish
  task automatic pause_device();
    int waited;
    device.pause = 1;
    waited = 0;
    while (device.current.size() != 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // end the burst between frames, every lane after the same number of words
  task automatic burst_close(int gap_cycles);
    int waited;
    pause_device();
    burst_end = groups_made;
    waited = 0;
    while (!lanes_idle() && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!lanes_idle())
      report_error("receive burst did not close");
    repeat (gap_cycles)
      @(posedge rx_clk[0]);
    device.pause = 0;
  endtask

  // one lane drops its burst for a word and starts again with a marker, two words behind the others
  function automatic void lane_restart(int lane);
    lane_symbol_t symbol;
    while (lane_queue[lane].size() % 4 != 0)
      push_idle(lane);
    repeat (4)
      push_idle(lane);
    for (int index = 0; index < 4; index++) begin
      symbol = '{burst: 1'b1, k: 1'b1, data: (index == 0) ? MK0 : MK1, tag: NO_TAG};
      lane_queue[lane].push_back(symbol);
    end
    lane_scrambler[lane] = SCRAMBLER_SEED;
  endfunction

  // drop every lane's burst at once, as a device does after a fault
  function automatic void burst_abort();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_in_burst[lane] = 0;
    end
    group_store.delete();
    group_base = groups_made;
    burst_end = -1;
    device.abort_current();
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    initial begin : clock
      real edge_time;
      wait (settings_ready);
      edge_time = rx_phase[lane];
      rx_next_rise[lane] = edge_time;
      forever begin
        #(edge_time - $realtime);
        if (rx_running[lane] || rx_clk[lane] == 1'b1)
          rx_clk[lane] = ~rx_clk[lane];
        if (rx_clk[lane] == 1'b1)
          rx_next_rise[lane] = edge_time + rx_period[lane];
        edge_time = edge_time + rx_period[lane] / 2.0;
      end
    end

    initial begin : driver
      lane_symbol_t symbol;
      logic [31:0] data;
      logic [3:0] kflag;
      logic burst;
      real capture_time;
      rx_data[lane] = '0;
      rx_kflag[lane] = '0;
      rx_burst[lane] = 1'b0;
      wait (settings_ready);
      forever begin
        @(posedge rx_clk[lane]);
        lane_refill(lane);
        capture_time = $realtime + rx_period[lane];
        burst = 1'b0;
        for (int index = 0; index < 4; index++) begin
          symbol = lane_queue[lane].pop_front();
          data[8 * index +: 8] = symbol.data;
          kflag[index] = symbol.k;
          burst = burst | symbol.burst;
          if (track_capture && symbol.tag != NO_TAG) begin
            if (!group_lanes.exists(symbol.tag)) begin
              group_lanes[symbol.tag] = 0;
              group_capture[symbol.tag] = 0.0;
            end
            group_lanes[symbol.tag]++;
            if (capture_time > group_capture[symbol.tag])
              group_capture[symbol.tag] = capture_time;
          end
        end
        #(0.2 + 1.35 * rng.uniform());
        rx_data[lane] = data;
        rx_kflag[lane] = kflag;
        rx_burst[lane] = burst;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Transmit lanes: the device's receiver

  bit tx_aligned [LANES] = '{0, 0, 0, 0};
  bit tx_was_burst [LANES] = '{0, 0, 0, 0};
  int tx_marker_count [LANES] = '{0, 0, 0, 0};
  logic [15:0] tx_scrambler [LANES];
  symbol_t tx_symbols [LANES][$];
  longint tx_counted = 0;
  longint tx_filler_pairs = 0;
  bit tx_break_allowed = 0;
  bit tx_filler_only = 0;
  int tx_reset_edges = 0;
  int tx_breaks = 0;
  int tx_cut_frames = 0;

  function automatic void tx_lane_symbol(int lane, logic k, logic [7:0] data);
    symbol_t symbol;
    if (!tx_aligned[lane]) begin
      if (k && data == MK0)
        tx_marker_count[lane] = 1;
      else if (k && data == MK1 && tx_marker_count[lane] > 0)
        tx_marker_count[lane]++;
      else begin
        if (tx_marker_count[lane] > 0)
          report_error($sformatf("broken burst marker on transmit lane %0d", lane));
        tx_marker_count[lane] = 0;
      end
      if (tx_marker_count[lane] == 4) begin
        tx_aligned[lane] = 1;
        tx_marker_count[lane] = 0;
        tx_scrambler[lane] = SCRAMBLER_SEED;
      end
      return;
    end
    symbol.k = k;
    symbol.data = k ? data : data ^ tx_scrambler[lane][15:8];
    tx_scrambler[lane] = scrambler_advance(tx_scrambler[lane]);
    tx_symbols[lane].push_back(symbol);
  endfunction

  function automatic void tx_break();
    for (int lane = 0; lane < LANES; lane++) begin
      tx_aligned[lane] = 0;
      tx_marker_count[lane] = 0;
      tx_symbols[lane].delete();
    end
    tx_breaks++;
    if (device.receive_break())
      tx_cut_frames++;
    if (!tx_break_allowed)
      report_error("transmit burst ended while the transmit side is out of reset and enabled");
  endfunction

  // drop what the monitor holds when the transmit side is reset
  function automatic void tx_resync();
    for (int lane = 0; lane < LANES; lane++) begin
      tx_aligned[lane] = 0;
      tx_marker_count[lane] = 0;
      tx_symbols[lane].delete();
    end
    if (device.receive_break())
      tx_cut_frames++;
  endfunction

  function automatic void tx_sample();
    bit ended;
    symbol_t symbol [4];
    pair_t pair;
    ended = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tx_burst[lane] !== 1'b1) begin
        if (tx_was_burst[lane])
          ended = 1;
        tx_was_burst[lane] = 0;
        if (tx_burst[lane] !== 1'b0)
          report_error($sformatf("rmmi_tx%0d_burst is %b", lane, tx_burst[lane]));
      end else begin
        tx_was_burst[lane] = 1;
        for (int index = 0; index < 4; index++)
          tx_lane_symbol(lane, tx_kflag[lane][index], tx_data[lane][8 * index +: 8]);
      end
    end
    if (ended)
      tx_break();

    // take whole groups, PA symbol k from lane k mod 4
    while (tx_symbols[0].size() >= 4 && tx_symbols[1].size() >= 4 && tx_symbols[2].size() >= 4 && tx_symbols[3].size() >= 4) begin
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          symbol[0] = tx_symbols[lane].pop_front();
          symbol[1] = tx_symbols[lane].pop_front();
          pair = '{first_k: symbol[0].k, first: symbol[0].data, second_k: symbol[1].k, second: symbol[1].data};
          if (is_filler(pair))
            tx_filler_pairs++;
          else begin
            tx_counted += 2;
            if (tx_filler_only)
              report_error($sformatf("transmit lanes carry %s0x%02h %s0x%02h where only FILLER may be sent",
                                     pair.first_k ? "K" : "D", pair.first, pair.second_k ? "K" : "D", pair.second));
          end
          device.receive_pair(pair, $realtime);
        end
      end
    end
  endfunction

  initial begin : tx_monitor
    wait (settings_ready);
    forever begin
      @(posedge tx_clk);
      if (!tx_rst_n || !core_rst_n)
        tx_reset_edges++;
      else
        tx_reset_edges = 0;

      // check the lanes are quiet once the transmit side has seen its reset
      if (tx_reset_edges >= 2)
        for (int lane = 0; lane < LANES; lane++)
          if (tx_data[lane] !== '0 || tx_kflag[lane] !== '0 || tx_burst[lane] !== 1'b0)
            report_error($sformatf("rmmi_tx%0d not 0 during reset (data %h kflag %h burst %b)",
                                   lane, tx_data[lane], tx_kflag[lane], tx_burst[lane]));
      tx_sample();
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus stream

  packet stim_queue [$];
  packet stim_packet = null;
  int stim_beat = 0;
  longint stim_accepted = 0;
  real stim_done_time = 0.0;

  function automatic void drive_beat(packet item, int beat, output logic [63:0] tdata, output logic [7:0] tkeep,
                                     output logic tlast);
    int length;
    length = item.data.size();
    tdata = '0;
    tkeep = '0;
    for (int lane_byte = 0; lane_byte < 8; lane_byte++)
      if (beat * 8 + lane_byte < length) begin
        tdata[8 * lane_byte +: 8] = item.data[beat * 8 + lane_byte];
        tkeep[lane_byte] = 1'b1;
      end
    tlast = (beat + 1) * 8 >= length;
  endfunction

  always @(posedge core_clk) begin : stim_driver
    logic [63:0] tdata;
    logic [7:0] tkeep;
    logic tlast;
    if (axis_stim_tvalid === 1'b1 && axis_stim_tready === 1'b1 && stim_packet != null) begin
      if (stim_beat == 0) begin
        device.transmit_expected[stim_packet.tc].push_back(stim_packet);
        stim_accepted++;
      end
      stim_beat++;
      if (stim_beat * 8 >= stim_packet.data.size()) begin
        stim_packet = null;
        stim_done_time = $realtime;
      end
    end
    if (stim_packet == null) begin
      if (stim_queue.size() != 0) begin
        stim_packet = stim_queue.pop_front();
        stim_beat = 0;
      end
    end
    if (stim_packet != null) begin
      drive_beat(stim_packet, stim_beat, tdata, tkeep, tlast);
      axis_stim_tvalid <= 1'b1;
      axis_stim_tdata <= tdata;
      axis_stim_tkeep <= tkeep;
      axis_stim_tlast <= tlast;
      axis_stim_tuser <= stim_packet.tc[0];
    end else begin
      axis_stim_tvalid <= 1'b0;
      axis_stim_tdata <= '0;
      axis_stim_tkeep <= '0;
      axis_stim_tlast <= 1'b0;
      axis_stim_tuser <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected stream, fed with every frame the device sends for the first time

  packet exp_queue [$];
  packet exp_packet = null;
  int exp_beat = 0;
  bit exp_hold = 0;
  int exp_pause_beat = -1;
  longint exp_done = 0;

  int cport_segments [64];
  longint cport_bytes [64];
  int cport_mismatches [64];
  bit cport_open [64];
  bit cport_used [64];
  int mismatches_expected = 0;
  int unknown_expected = 0;
  // the table holds CPORT_COUNT entries (16 to 48), so tests use CPorts below 16 and 63 as unknown
  int cport_count = 23;

  function automatic void clear_cport_model();
    for (int cport = 0; cport < 64; cport++) begin
      cport_segments[cport] = 0;
      cport_bytes[cport] = 0;
      cport_mismatches[cport] = 0;
      cport_open[cport] = 0;
      cport_used[cport] = 0;
    end
    mismatches_expected = 0;
    unknown_expected = 0;
  endfunction

  function automatic void queue_expected(packet item);
    exp_queue.push_back(item);
    if (item.cport >= cport_count) begin
      unknown_expected++;
      return;
    end
    cport_segments[item.cport]++;
    cport_bytes[item.cport] += item.data.size();
    cport_open[item.cport] = !item.eom;
    cport_used[item.cport] = 1;
  endfunction

  function automatic void take_expected();
    while (device.expected_out.size() != 0)
      queue_expected(device.expected_out.pop_front());
  endfunction

  always @(posedge core_clk) begin : exp_driver
    logic [63:0] tdata;
    logic [7:0] tkeep;
    logic tlast;
    take_expected();
    if (axis_exp_tvalid === 1'b1 && axis_exp_tready === 1'b1 && exp_packet != null) begin
      if (exp_beat == 0)
        device.started_units[exp_packet.tc] = (device.started_units[exp_packet.tc] + exp_packet.units) % CREDIT_MODULO;
      exp_beat++;
      if (exp_beat * 8 >= exp_packet.data.size()) begin
        exp_packet = null;
        exp_done++;
      end
    end

    // keep the null test in its own condition: Verilator 5.046 drops it from a longer one here
    if (exp_packet == null) begin
      if (exp_queue.size() != 0 && !exp_hold) begin
        exp_packet = exp_queue.pop_front();
        exp_beat = 0;
      end
    end
    if (exp_packet != null && exp_beat != exp_pause_beat) begin
      drive_beat(exp_packet, exp_beat, tdata, tkeep, tlast);
      axis_exp_tvalid <= 1'b1;
      axis_exp_tdata <= tdata;
      axis_exp_tkeep <= tkeep;
      axis_exp_tlast <= tlast;
      axis_exp_tuser <= exp_packet.tc[0];
    end else begin
      axis_exp_tvalid <= 1'b0;
      axis_exp_tdata <= '0;
      axis_exp_tkeep <= '0;
      axis_exp_tlast <= 1'b0;
      axis_exp_tuser <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic generators

  bit rx_feed = 0;
  int rx_feed_length = 288;
  int rx_feed_class = -1;
  int rx_cports [$];
  bit tx_feed = 0;
  int tx_feed_length = 288;
  int tx_feed_class = -1;
  int rx_next_class = 0;
  int tx_next_class = 0;

  function automatic packet make_packet(int tc, int length, int cport, bit eom);
    packet item;
    item = new();
    item.tc = tc;
    item.cport = cport;
    item.eom = eom;
    item.units = units_of(length);
    item.data.push_back({1'b1, 7'(rng.range(0, 127))});
    if (length >= 2)
      item.data.push_back({1'b1, 6'(cport), eom});
    for (int index = 2; index < length; index++)
      item.data.push_back(8'(rng.next()));
    return item;
  endfunction

  function automatic int pick_length(int setting);
    if (setting > 0)
      return setting;
    return rng.range(2, MAX_PAYLOAD_BYTES);
  endfunction

  function automatic packet rx_packet(int tc, int length);
    int cport;
    cport = rx_cports.size() != 0 ? rx_cports[rng.range(0, rx_cports.size() - 1)] : 1;
    return make_packet(tc, length, cport, rng.range(0, 3) != 0);
  endfunction

  always @(posedge core_clk) begin : feeder
    int tc;
    if (core_cycles % 8 == 0) begin
      if (rx_feed && device.waiting.size() < 4) begin
        tc = rx_feed_class >= 0 ? rx_feed_class : rx_next_class;
        rx_next_class = 1 - rx_next_class;
        void'(device.send(rx_packet(tc, pick_length(rx_feed_length))));
      end
      if (tx_feed && stim_queue.size() < 3) begin
        tc = tx_feed_class >= 0 ? tx_feed_class : tx_next_class;
        tx_next_class = 1 - tx_next_class;
        stim_queue.push_back(make_packet(tc, pick_length(tx_feed_length), rng.range(0, 63), 1'b1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register port: four-phase handshake, unclocked

  bit reg_busy = 0;
  real reg_request_time;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int limit = 4000);
    int waited;
    while (reg_busy)
      @(posedge core_clk);
    reg_busy = 1;
    #(0.05 + 0.7 * rng.uniform());
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    #(0.05);
    reg_req = 1'b1;
    reg_request_time = $realtime;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      report_error($sformatf("no reg_ack for %s of 0x%04h", write ? "write" : "read", address));
    read_data = reg_rdata;
    #(0.05 + 0.3 * rng.uniform());
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      report_error($sformatf("reg_ack stays high after the request for 0x%04h fell", address));
    reg_busy = 0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  function automatic string counter_name(int index);
    case (index)
      CNT_RX_FRAMES_GOOD0: return "RX_FRAMES_GOOD0";
      CNT_RX_FRAMES_GOOD1: return "RX_FRAMES_GOOD1";
      CNT_RX_FRAMES_BAD:   return "RX_FRAMES_BAD";
      CNT_RX_DUPLICATES:   return "RX_DUPLICATES";
      CNT_NAC_SENT:        return "NAC_SENT";
      CNT_NAC_RECEIVED:    return "NAC_RECEIVED";
      CNT_AFC_SENT:        return "AFC_SENT";
      CNT_AFC_RECEIVED:    return "AFC_RECEIVED";
      CNT_REPLAYS:         return "REPLAYS";
      CNT_FLUSHES:         return "FLUSHES";
      CNT_MISMATCH:        return "MISMATCH_SEGMENTS";
      CNT_UNKNOWN_CPORT:   return "UNKNOWN_CPORT";
      CNT_TX_FRAMES0:      return "TX_FRAMES0";
      default:             return "TX_FRAMES1";
    endcase
  endfunction

  task automatic read_counter(input int index, output int value);
    logic [31:0] data;
    reg_read(REG_COUNTER_BASE + 16'(4 * index), data);
    value = data;
  endtask

  task automatic expect_counter(input int index, input int low, input int high = -1);
    int value;
    if (high < 0)
      high = low;
    read_counter(index, value);
    if (value < low || value > high) begin
      if (low == high)
        report_error($sformatf("%s is %0d, expected %0d", counter_name(index), value, low));
      else
        report_error($sformatf("%s is %0d, expected %0d to %0d", counter_name(index), value, low, high));
    end else
      note($sformatf("%s = %0d", counter_name(index), value));
  endtask

  task automatic expect_counter_either(input int index, input int first, input int second);
    int value;
    read_counter(index, value);
    if (value != first && value != second)
      report_error($sformatf("%s is %0d, expected %0d or %0d", counter_name(index), value, first, second));
    else
      note($sformatf("%s = %0d", counter_name(index), value));
  endtask

  task automatic read_wide(input logic [15:0] low_address, output longint value, output real request_time);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(low_address, low);
    request_time = reg_request_time;
    reg_read(low_address + 16'd4, high);
    value = {high[15:0], low};
  endtask

  task automatic enable_cport_list();
    foreach (rx_cports[index])
      if (rx_cports[index] < cport_count)
        reg_write_word(REG_CPORT + 16'(16 * rx_cports[index]), CPORT_ENABLED);
  endtask

  task automatic write_credit_init(input int tc, input int value);
    reg_write_word(tc == 0 ? REG_TX_CREDIT_INIT0 : REG_TX_CREDIT_INIT1, 32'(value));
    device.set_credit_init(tc, value);
  endtask

  // ---------------------------------------------------------------------------
  // Event log

  typedef struct packed {
    logic [39:0] stamp;
    logic [7:0]  code;
    logic [15:0] data;
  } log_entry_t;

  log_entry_t events [$];
  int events_read = 0;
  int same_cycle_events = 0;

  function automatic int event_source(int code);
    case (code)
      EV_FLUSH, EV_LANE_RESET: return 0;
      EV_NAC_SENT, EV_REPLAY_START, EV_REPLAY_TIMEOUT: return 2;
      EV_MISMATCH, EV_UNKNOWN_CPORT: return 3;
      default: return 1;
    endcase
  endfunction

  // the log is in time order, and events of one cycle are in source order
  function automatic void check_event_order(log_entry_t entry, int index);
    log_entry_t previous;
    if (events.size() == 0)
      return;
    previous = events[events.size() - 1];
    if (entry.stamp < previous.stamp)
      report_error($sformatf("event %0d (code 0x%02h) stamped %0d, before the previous event's %0d",
                             index, entry.code, entry.stamp, previous.stamp));
    else if (entry.stamp == previous.stamp) begin
      same_cycle_events++;
      if (event_source(entry.code) <= event_source(previous.code))
        report_error($sformatf("events %0d and %0d of cycle %0d are out of source order (codes 0x%02h, 0x%02h)",
                               index - 1, index, entry.stamp, previous.code, entry.code));
    end
  endfunction

  task automatic collect_events();
    logic [31:0] written;
    logic [31:0] low;
    logic [31:0] high;
    int count;
    int first;
    reg_read(REG_EVENT_WRITE, written);
    count = written[15:0];
    first = events_read;
    if (count < events_read)
      count = count + 65536;
    if (count - first > 256) begin
      report_error($sformatf("event log wrapped: %0d events since the last read", count - first));
      first = count - 256;
    end
    for (int index = first; index < count; index++) begin
      reg_read(REG_EVENT_LOG + 16'(8 * (index % 256)), low);
      reg_read(REG_EVENT_LOG + 16'(8 * (index % 256) + 4), high);
      check_event_order({high, low}, index);
      events.push_back({high, low});
      note($sformatf("event %0d: code 0x%02h data 0x%04h stamp %0d", index, low[23:16], low[15:0], {high, low[31:24]}));
    end
    events_read = count % 65536;
  endtask

  function automatic int count_events(int code, int data = -1);
    int found;
    found = 0;
    foreach (events[index])
      if (events[index].code == code && (data < 0 || events[index].data == data))
        found++;
    return found;
  endfunction

  function automatic void expect_events(int code, int data, int low, int high, string name);
    int found;
    found = count_events(code, data);
    if (found < low || found > high)
      report_error($sformatf("%0d %s events logged, expected %0d to %0d", found, name, low, high));
  endfunction

  // ---------------------------------------------------------------------------
  // Reset port checks

  int core_reset_edges = 0;
  real core_reset_time = 0.0;

  // an edge in the same time step as the assertion is not yet after it
  always @(posedge core_clk) begin : reset_checks
    if (!core_rst_n && $realtime > core_reset_time) begin
      if (axis_stim_tready !== 1'b0)
        report_error("axis_stim_tready is not 0 while core_rst_n is low");
      if (axis_exp_tready !== 1'b0)
        report_error("axis_exp_tready is not 0 while core_rst_n is low");

      // reg_ack is a core register, cleared by the first edge in reset
      if (reg_ack !== 1'b0 && core_reset_edges >= 1)
        report_error("reg_ack is not 0 while core_rst_n is low");
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
  end

  // tready falls with the reset, before any clock edge
  always @(negedge core_rst_n) begin
    if (settings_ready) begin
      #0.001;
      if (axis_stim_tready !== 1'b0 || axis_exp_tready !== 1'b0)
        report_error("a stream tready did not fall at once with core_rst_n");
    end
  end

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths

  task automatic count_edges_core(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic hold_core_reset();
    fork
      count_edges_core(16);
      repeat (3) @(posedge tx_clk);
    join
    #0.05;
    core_rst_n = 1'b1;
  endtask

  task automatic hold_tx_reset();
    fork
      count_edges_core(16);
      repeat (3) @(posedge tx_clk);
    join
    #0.05;
    tx_rst_n = 1'b1;
  endtask

  task automatic hold_rx_reset(input int lane);
    fork
      count_edges_core(16);
      begin
        case (lane)
          0: repeat (3) @(posedge rx_clk[0]);
          1: repeat (3) @(posedge rx_clk[1]);
          2: repeat (3) @(posedge rx_clk[2]);
          default: repeat (3) @(posedge rx_clk[3]);
        endcase
      end
    join
    #0.05;
    rx_rst_n[lane] = 1'b1;
  endtask

  // device settings that a test keeps across core resets
  bit profile_predict = 1;
  int profile_timeout = 0;
  bit profile_replays = 0;
  bit check_cports = 1;

  function automatic void set_profile(bit predict, int timeout, bit replays);
    profile_predict = predict;
    profile_timeout = timeout;
    profile_replays = replays;
    device.predict = predict;
    device.replay_timeout = timeout;
    device.replays_allowed = replays;
  endfunction

  // clear what the bench keeps for a link whose core has been reset
  function automatic void forget_link();
    burst_abort();
    device.reset();
    device.predict = profile_predict;
    device.replay_timeout = profile_timeout;
    device.replays_allowed = profile_replays;
    stim_queue.delete();
    stim_packet = null;
    exp_queue.delete();
    exp_packet = null;
    clear_cport_model();
    events.delete();
    events_read = 0;
  endfunction

  // assert the chosen resets together, release each at its minimum length
  task automatic pulse_resets(input bit core, input bit tx, input bit [3:0] rx);
    if (core) begin
      core_reset_time = $realtime;
      core_rst_n = 1'b0;
      forget_link();
      tx_break_allowed = 1;
      tx_resync();
    end
    if (tx) begin
      tx_rst_n = 1'b0;
      tx_break_allowed = 1;
      tx_resync();
    end
    for (int lane = 0; lane < LANES; lane++)
      if (rx[lane])
        rx_rst_n[lane] = 1'b0;
    fork
      if (core) hold_core_reset();
      if (tx) hold_tx_reset();
      if (rx[0]) hold_rx_reset(0);
      if (rx[1]) hold_rx_reset(1);
      if (rx[2]) hold_rx_reset(2);
      if (rx[3]) hold_rx_reset(3);
    join
  endtask

  // the transmit burst restarts after a reset; it must then stay up
  task automatic settle_transmit();
    repeat (12)
      @(posedge tx_clk);
    tx_break_allowed = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Common steps

  bit quiet_rx_only = 0;

  function automatic bit bench_quiet();
    if (device.outstanding() != 0)
      return 0;
    if (device.expected_out.size() != 0 || exp_queue.size() != 0 || exp_packet != null)
      return 0;
    if (quiet_rx_only)
      return 1;
    if (device.afc_request[0] || device.afc_request[1])
      return 0;
    if (stim_queue.size() != 0 || stim_packet != null)
      return 0;
    if (device.transmit_expected[0].size() != 0 || device.transmit_expected[1].size() != 0)
      return 0;
    return device.parser.state == 0;
  endfunction

  task automatic wait_quiet(input real limit_ns, input string what, input bit rx_only = 0);
    real start;
    quiet_rx_only = rx_only;
    start = $realtime;
    while (!bench_quiet() && $realtime - start < limit_ns)
      repeat (16) @(posedge core_clk);
    if (!bench_quiet())
      report_error($sformatf("%s: traffic did not complete within %0.0f ns (device %0d frames outstanding, exp %0d, stim %0d, tx expected %0d/%0d)",
                             what, limit_ns, device.outstanding(), exp_queue.size() + (exp_packet != null),
                             stim_queue.size() + (stim_packet != null), device.transmit_expected[0].size(),
                             device.transmit_expected[1].size()));
    #(500.0);
  endtask

  task automatic stop_traffic();
    rx_feed = 0;
    tx_feed = 0;
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // totals since the last core reset, once traffic has completed
  // tx_exact when every control frame of the design reached the device, rx_exact for the other way
  task automatic check_totals(input bit tx_exact, input bit rx_exact, input int flushes);
    expect_counter(CNT_RX_FRAMES_GOOD0, device.sent_new[0]);
    expect_counter(CNT_RX_FRAMES_GOOD1, device.sent_new[1]);
    expect_counter_either(CNT_TX_FRAMES0, device.frames_received[0], device.frames_received[0] + device.duplicates_class[0]);
    expect_counter_either(CNT_TX_FRAMES1, device.frames_received[1], device.frames_received[1] + device.duplicates_class[1]);
    expect_counter(CNT_MISMATCH, mismatches_expected);
    expect_counter(CNT_UNKNOWN_CPORT, unknown_expected);
    if (flushes >= 0)
      expect_counter(CNT_FLUSHES, flushes);
    if (tx_exact) begin
      expect_counter(CNT_AFC_SENT, device.afcs_received);
      expect_counter(CNT_NAC_SENT, device.nacs_received);
    end
    if (rx_exact)
      expect_counter(CNT_AFC_RECEIVED, device.afcs_sent);
    if (device.predict) begin
      expect_counter(CNT_NAC_SENT, device.host.nacs);
      expect_counter(CNT_RX_DUPLICATES, device.host.duplicates);
      if (device.host.nacs != device.nacs_received)
        report_error($sformatf("the device saw %0d NACs, the reference model expects %0d", device.nacs_received, device.host.nacs));
    end
    check_final_credit();
    if (check_cports)
      check_cport_table();
  endtask

  // unreported freed credit stays below one maximum frame
  task automatic check_final_credit();
    int lag;
    for (int tc = 0; tc < 2; tc++) begin
      if (device.sent_new[tc] == 0)
        continue;
      lag = (RX_BUFFER_UNITS + device.started_units[tc] - device.last_afc_credit[tc]) & (CREDIT_MODULO - 1);
      if (lag >= MAX_FRAME_UNITS)
        report_error($sformatf("TC%0d: last AFC grants %0d, %0d units below the %0d freed by the compare",
                               tc, device.last_afc_credit[tc], lag, device.started_units[tc]));
    end
  endtask

  task automatic check_cport_table();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    for (int cport = 0; cport < cport_count; cport++) begin
      if (!cport_used[cport])
        continue;
      reg_read(REG_CPORT + 16'(16 * cport), word0);
      reg_read(REG_CPORT + 16'(16 * cport + 4), word1);
      reg_read(REG_CPORT + 16'(16 * cport + 8), word2);
      if (word1[15:0] != 16'(cport_segments[cport]) || word1[31:16] != 16'(cport_mismatches[cport]) ||
          word2 != 32'(cport_bytes[cport]) || word0[1] != cport_open[cport])
        report_error($sformatf("CPORT[%0d]: word 0 0x%08h, segments %0d mismatches %0d bytes %0d open %0d, expected %0d %0d %0d %0d",
                               cport, word0, word1[15:0], word1[31:16], word2, word0[1], cport_segments[cport],
                               cport_mismatches[cport], cport_bytes[cport], cport_open[cport]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run control

  task automatic finish_run();
    note($sformatf("stimulus packets %0d, expected segments %0d (%0d waiting), transmit bursts ended %0d (%0d frames cut), FILLER pairs %0d",
                   stim_accepted, exp_done, exp_queue.size() + (exp_packet != null), tx_breaks, tx_cut_frames, tx_filler_pairs));
    note($sformatf("%0d pairs of same-cycle events checked for source order", same_cycle_events));
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL %s", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin : error_limit_watch
    wait (error_count >= error_limit);
    $display("stopping after %0d errors", error_count);
    finish_run();
  end

  // power-on: the lane and transmit resets end before the core reset
  task automatic power_on();
    core_reset_time = core_period;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      rx_rst_n[lane] = 1'b0;
    tx_break_allowed = 1;
    forget_link();
    fork
      count_edges_core(24);
      repeat (4) @(posedge tx_clk);
      repeat (4) @(posedge rx_clk[0]);
      repeat (4) @(posedge rx_clk[1]);
      repeat (4) @(posedge rx_clk[2]);
      repeat (4) @(posedge rx_clk[3]);
    join
    tx_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      rx_rst_n[lane] = 1'b1;
    count_edges_core(6);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload

  task automatic test_workload();
    longint symbols_start;
    longint symbols_end;
    longint stamp_start;
    longint stamp_end;
    real time_start;
    real time_end;
    real stamp_time;
    longint tx_start;
    longint tx_end;
    real window_us;
    real rx_rate;
    real tx_rate;
    logic [31:0] status;

    rx_cports = '{0, 3, 7, 9, 11, 12, 14, 15};
    enable_cport_list();
    rx_feed_length = 288;
    tx_feed_length = 288;
    rx_feed = 1;
    tx_feed = 1;
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    note("workload: four lanes, 8 symbols of skew, maximum frames both ways");
    wait_ns(2500.0);

    // measure over one window
    read_wide(REG_RX_SYMBOLS_LOW, symbols_start, time_start);
    tx_start = tx_counted;
    read_wide(REG_TIMESTAMP_LOW, stamp_start, stamp_time);
    wait_ns(12000.0);
    read_wide(REG_RX_SYMBOLS_LOW, symbols_end, time_end);
    tx_end = tx_counted;
    read_wide(REG_TIMESTAMP_LOW, stamp_end, stamp_time);
    window_us = (time_end - time_start) / 1000.0;
    rx_rate = real'(symbols_end - symbols_start) / window_us;
    tx_rate = real'(tx_end - tx_start) / window_us;
    $display("FIGURE rx_mbyte_s %0.1f", rx_rate);
    $display("FIGURE tx_mbyte_s %0.1f", tx_rate);
    if (rx_rate < WORKLOAD_TARGET)
      report_error($sformatf("rx_mbyte_s %0.1f below %0d", rx_rate, WORKLOAD_TARGET));
    if (tx_rate < WORKLOAD_TARGET)
      report_error($sformatf("tx_mbyte_s %0.1f below %0d", tx_rate, WORKLOAD_TARGET));
    if (stamp_end - stamp_start < longint'((time_end - time_start) / core_period) - 64 ||
        stamp_end - stamp_start > longint'((time_end - time_start) / core_period) + 64)
      report_error($sformatf("TIMESTAMP advanced %0d cycles over %0.1f ns", stamp_end - stamp_start, time_end - time_start));

    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      report_error("STATUS.locked is 0 during traffic");

    stop_traffic();
    wait_quiet(20000.0, "workload");
    check_totals(1'b1, 1'b1, 0);
    expect_counter(CNT_RX_FRAMES_BAD, 0);
    expect_counter(CNT_NAC_RECEIVED, 0);
    expect_counter(CNT_REPLAYS, 0);
    expect_counter(CNT_RX_DUPLICATES, 0);
    collect_events();
    if (events.size() != 0)
      report_error($sformatf("%0d events logged in the workload", events.size()));
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
    note($sformatf("workload: %0d/%0d frames received, %0d/%0d frames transmitted",
                   device.sent_new[0], device.sent_new[1], device.frames_received[0], device.frames_received[1]));
  endtask

  // ---------------------------------------------------------------------------
  // Test: NAC to first replayed frame
  //
  // Port-level bound, from the rx_clk edge that captures the last RMMI word
  // of the NAC's group to the tx_clk edge at which the bench samples the
  // first symbol of the replayed frame:
  //   1 rx   rotated word into its elastic-buffer entry
  //   1 rx   write pointer Gray register
  //   2 core sync_bus into core_clk
  //   1 core avail from the next read pointer
  //   3 core wait for the four-cycle pop spacing
  //   1 core pop decision
  //   1 core lockstep read into the lane word register (cycle 0)
  //  12 core first replayed word written into the transmit FIFO
  //   3 core the other three words of its group
  //   1 core write pointer Gray register
  //   2 tx   sync into tx_clk
  //   1 tx   group read into the lane registers
  //   1 tx   rmmi_tx port register
  //   1 tx   bench sample
  // that is 2 rx + 24 core + 5 tx periods, 44.0 ns at the nominal clocks.
  // The simulation has no metastability, so no cycle is added for it.

  task automatic test_nac_latency();
    int skew [LANES];
    int offset [LANES];
    int group;
    int waited;
    int nacs;
    real bound;
    real latency;
    real worst;
    packet item;

    bound = 2.0 * rx_period[0] + 24.0 * core_period + 5.0 * tx_period;
    worst = 0.0;
    nacs = 0;
    reg_write_word(REG_CTRL, 32'h1);
    rx_cports = '{1};
    enable_cport_list();
    device.withhold_afc = 1;
    device.replays_allowed = 1;
    track_capture = 1;
    burst_open_skewed(0, 2, 5, 1);
    settle_transmit();

    // leave one frame of each class unacknowledged
    item = make_packet(0, 34, 9, 1'b1);
    stim_queue.push_back(item);
    item = make_packet(1, 40, 9, 1'b1);
    stim_queue.push_back(item);
    waited = 0;
    while ((device.frames_received[0] < 1 || device.frames_received[1] < 1) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (device.frames_received[0] < 1 || device.frames_received[1] < 1)
      report_error("the two frames to replay never reached the device");

    for (int marker = 0; marker < 4; marker++) begin
      burst_close(6);
      skew = '{0, 1, 2, 1};
      for (int lane = 0; lane < LANES; lane++)
        offset[lane] = (marker + lane) % 4;
      burst_open(skew, offset);
      wait_ns(150.0);
      for (int position = 0; position < 8; position++) begin

        // wait until nothing is in flight either way
        waited = 0;
        while (device.fillers_since_frame < 64 && waited < 8000) begin
          @(posedge core_clk);
          waited++;
        end

        device.nac_group = -1;
        device.force_nac_position = position;
        waited = 0;
        while (device.nac_group < 0 && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        group = device.nac_group;
        while (!(group_lanes.exists(group) && group_lanes[group] == 4) && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        while (device.duplicate_after_nac < 2 && waited < 8000) begin
          @(posedge core_clk);
          waited++;
        end
        nacs++;
        if (device.duplicate_after_nac < 2) begin
          report_error($sformatf("NAC at marker offset %0d, position %0d: %0d of 2 frames replayed",
                                 (marker + position % 4) % 4, position, device.duplicate_after_nac));
          continue;
        end
        latency = device.first_replay_time - group_capture[group];
        if (latency > worst)
          worst = latency;
        note($sformatf("NAC lane %0d marker offset %0d PA position %0d: replay on the lanes after %0.2f ns",
                       position % 4, (marker + position % 4) % 4, position, latency));
        if (latency > bound)
          report_error($sformatf("replay %0.2f ns after the NAC, bound %0.2f ns", latency, bound));
        if (device.first_replay_tc != 1)
          report_error("the replay did not start with TC1");
        if (device.duplicate_after_nac != 2)
          report_error($sformatf("%0d frames replayed, expected 2", device.duplicate_after_nac));
      end
    end
    $display("FIGURE nac_replay_ns %0.2f", worst);
    note($sformatf("worst NAC to replay %0.2f ns against %0.2f ns", worst, bound));

    // acknowledge both frames, then nothing more may be replayed
    device.withhold_afc = 0;
    device.afc_request = '{1, 1};
    wait_ns(600.0);
    device.replays_allowed = 0;
    wait_quiet(4000.0, "nac_latency");
    expect_counter(CNT_NAC_RECEIVED, nacs);
    expect_counter(CNT_NAC_SENT, 0);
    expect_counter(CNT_RX_FRAMES_BAD, 0);
    expect_counter(CNT_REPLAYS, nacs, 2 * nacs);
    expect_counter_either(CNT_TX_FRAMES0, 1, 1 + nacs);
    expect_counter_either(CNT_TX_FRAMES1, 1, 1 + nacs);
    collect_events();
    expect_events(EV_NAC_RECEIVED, -1, nacs, nacs, "NAC_RECEIVED");
    expect_events(EV_REPLAY_START, -1, nacs, 2 * nacs, "REPLAY_START");

    // a received NAC and its replay start can fall in one cycle, which tests the source order
    if (same_cycle_events == 0)
      report_error("no two events of one cycle in the log, so their order went unchecked");
    track_capture = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: frame errors, one NAC each

  // one class only: an accepted frame of the other class would end the NAC episode
  task automatic error_episode(input int inject, input int tc, input string name);
    int nacs_before;
    packet item;
    nacs_before = device.nacs_received;
    for (int index = 0; index < 14; index++) begin
      item = rx_packet(tc, rng.range(20, MAX_PAYLOAD_BYTES));
      void'(device.send(item, index == 5 ? inject : INJECT_NONE));
    end
    wait_quiet(8000.0, name, 1'b1);
    if (device.nacs_received != nacs_before + 1)
      report_error($sformatf("%s: the design sent %0d NACs, expected exactly 1", name, device.nacs_received - nacs_before));
    else
      note($sformatf("%s: one NAC, frames replayed and accepted", name));
  endtask

  // frames of both classes after a bad one: the reference model gives the NAC count
  task automatic mixed_error_episode();
    int nacs_before;
    int predicted;
    packet item;
    nacs_before = device.nacs_received;
    predicted = device.host.nacs;
    for (int index = 0; index < 14; index++) begin
      item = rx_packet(index % 2, rng.range(20, MAX_PAYLOAD_BYTES));
      void'(device.send(item, index == 5 ? INJECT_CRC : INJECT_NONE));
    end
    wait_quiet(8000.0, "CRC error among both classes", 1'b1);
    predicted = device.host.nacs - predicted;
    if (device.nacs_received - nacs_before != predicted)
      report_error($sformatf("CRC error among both classes: the design sent %0d NACs, the reference model %0d",
                             device.nacs_received - nacs_before, predicted));
    else
      note($sformatf("CRC error among both classes: %0d NACs as the reference model expects", predicted));
  endtask

  // a frame and its own expected segment, which may differ from it
  task automatic segment_case(input string name, input packet frame_item, input packet expected, input bit differs);
    int first_count;
    int last_count;
    read_counter(CNT_MISMATCH, first_count);
    expected.units = frame_item.units;
    queue_expected(expected);
    void'(device.send(frame_item, INJECT_NONE, ALTER_NONE, 1'b1));
    wait_quiet(4000.0, name, 1'b1);
    read_counter(CNT_MISMATCH, last_count);
    if (last_count - first_count != differs)
      report_error($sformatf("%s: MISMATCH_SEGMENTS rose by %0d, expected %0d", name, last_count - first_count, differs));
    mismatches_expected += differs;
  endtask

  // segments longer or shorter than their frames, and a differing one for an unknown CPort
  task automatic segment_corner_cases();
    packet frame_item;
    packet expected;
    int first_count;
    int last_count;
    note("segment length corner cases on CPort 7");
    frame_item = make_packet(0, 121, 7, 1'b1);
    expected = frame_item.copy();
    void'(expected.data.pop_back());
    segment_case("odd frame, segment one byte short", frame_item, expected, 1'b1);
    frame_item = make_packet(0, 120, 7, 1'b1);
    expected = frame_item.copy();
    expected.data.push_back(8'h11);
    segment_case("even frame, segment one byte long", frame_item, expected, 1'b1);
    frame_item = make_packet(0, 121, 7, 1'b1);
    expected = frame_item.copy();
    expected.data[120] = expected.data[120] ^ 8'h01;
    segment_case("odd frame, last byte differs", frame_item, expected, 1'b1);
    frame_item = make_packet(0, 1, 7, 1'b1);
    segment_case("one-byte frame", frame_item, frame_item.copy(), 1'b0);
    frame_item = make_packet(0, 2, 7, 1'b1);
    expected = frame_item.copy();
    void'(expected.data.pop_back());
    segment_case("two-byte frame, one-byte segment", frame_item, expected, 1'b1);
    frame_item = make_packet(0, 20, 7, 1'b1);
    expected = make_packet(0, 288, 7, 1'b1);
    for (int index = 0; index < 20; index++)
      expected.data[index] = frame_item.data[index];
    segment_case("short frame, maximum segment", frame_item, expected, 1'b1);
    frame_item = make_packet(0, 288, 7, 1'b1);
    expected = frame_item.copy();
    while (expected.data.size() > 20)
      void'(expected.data.pop_back());
    segment_case("maximum frame, short segment", frame_item, expected, 1'b1);
    frame_item = make_packet(1, 100, 63, 1'b1);
    expected = frame_item.copy();
    expected.data[10] = expected.data[10] ^ 8'h01;
    segment_case("unknown CPort, one byte differs", frame_item, expected, 1'b1);

    // segment ends at every offset of the 8-byte expected beats
    note("segments of 1 to 20 bytes back to back on CPort 7");
    read_counter(CNT_MISMATCH, first_count);
    for (int length = 1; length <= 20; length++)
      void'(device.send(make_packet(length % 2, length, 7, 1'b1)));
    wait_quiet(4000.0, "short segments", 1'b1);
    read_counter(CNT_MISMATCH, last_count);
    if (last_count != first_count)
      report_error($sformatf("%0d of the segments of 1 to 20 bytes mismatch", last_count - first_count));
    cport_used[7] = 0;
  endtask

  // A symbol error deep in a lone frame cuts it with payload already in the receive buffer. The
  // replay is the next frame of the class, so any payload left behind would reach its segment.
  task automatic deep_symbol_error(input int tc, input int position);
    int nacs_before;
    int mismatches_before;
    int mismatches_after;
    device_frame frame;
    nacs_before = device.nacs_received;
    read_counter(CNT_MISMATCH, mismatches_before);
    frame = device.send(rx_packet(tc, 120), INJECT_SYMBOL);
    frame.inject_at = position;
    wait_quiet(6000.0, "deep symbol error", 1'b1);
    read_counter(CNT_MISMATCH, mismatches_after);
    if (device.nacs_received != nacs_before + 1)
      report_error($sformatf("symbol error at PA symbol %0d: %0d NACs, expected 1", position, device.nacs_received - nacs_before));
    if (mismatches_after != mismatches_before)
      report_error($sformatf("symbol error at PA symbol %0d: the replayed frame's segment mismatches", position));
    else
      note($sformatf("TC%0d frame cut by a symbol error at PA symbol %0d: one NAC, replay compared clean", tc, position));
  endtask

  task automatic test_link_errors();
    int nacs;
    packet item;
    logic [31:0] status;
    rx_cports = '{1, 2, 3, 4};
    enable_cport_list();
    reg_write_word(REG_CPORT + 16'(16 * 5), CPORT_ENABLED);
    reg_write_word(REG_CPORT + 16'(16 * 7), CPORT_ENABLED);
    tx_feed_length = 64;
    tx_feed = 1;
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    wait_ns(300.0);

    error_episode(INJECT_CRC, 0, "CRC error");
    error_episode(INJECT_SYMBOL, 1, "symbol error");
    error_episode(INJECT_COF, 0, "COF");
    error_episode(INJECT_OVERSIZE, 1, "oversized frame");
    error_episode(INJECT_NO_EOF, 0, "missing EOF");
    mixed_error_episode();
    deep_symbol_error(0, 20);
    deep_symbol_error(1, 21);

    // a NAC with a bad CRC starts a replay and may be answered as a bad frame
    note("NAC with a bad CRC");
    device.replays_allowed = 1;
    nacs = device.nacs_received;
    device.force_nac_bad_crc = 1;
    device.force_nac_position = 3;
    wait_ns(800.0);
    if (device.nacs_received - nacs > 1)
      report_error($sformatf("the design answered one NAC with a bad CRC with %0d NACs", device.nacs_received - nacs));
    else if (device.nacs_received - nacs == 1)
      device.host.bad_frame();
    note($sformatf("NAC with a bad CRC answered with %0d NACs", device.nacs_received - nacs));

    // a NAC with the reset request bit is a good frame
    note("NAC with the reset request bit");
    nacs = device.nacs_received;
    device.force_nac_reset = 1;
    device.force_nac_position = 6;
    wait_ns(800.0);

    // unknown CPort, then segments that do not match their frames
    note("unknown CPort, then mismatching segments on CPort 5");
    item = make_packet(0, 100, 63, 1'b1);
    void'(device.send(item));
    item = make_packet(1, 120, 5, 1'b1);
    void'(device.send(item, INJECT_NONE, ALTER_BYTE));
    wait_quiet(6000.0, "mismatching byte", 1'b1);
    expect_register(REG_CPORT + 16'(16 * 5 + 4), 32'h0001_0001, "CPORT[5] counts after one differing symbol");
    item = make_packet(0, 120, 5, 1'b1);
    void'(device.send(item, INJECT_NONE, ALTER_SHORTER));
    wait_quiet(6000.0, "shorter segment", 1'b1);
    expect_register(REG_CPORT + 16'(16 * 5 + 4), 32'h0002_0002, "CPORT[5] counts after a segment one symbol short");
    item = make_packet(1, 120, 5, 1'b1);
    void'(device.send(item, INJECT_NONE, ALTER_LONGER));
    wait_quiet(6000.0, "longer segment", 1'b1);
    expect_register(REG_CPORT + 16'(16 * 5 + 4), 32'h0004_0003, "CPORT[5] counts after a segment two symbols long");
    mismatches_expected = 3;
    cport_used[5] = 0;
    segment_corner_cases();
    void'(device.send(rx_packet(0, 80)));
    wait_quiet(6000.0, "link errors", 1'b1);
    tx_feed = 0;
    wait_quiet(6000.0, "link errors");
    reg_read(REG_STATUS, status);
    if (status[5:4] !== 2'b00)
      report_error($sformatf("STATUS nac_sent bits are %b after recovery", status[5:4]));
    if (device.nacs_received != nacs)
      report_error($sformatf("the design answered a NAC with the reset request with %0d NACs", device.nacs_received - nacs));

    // an AFC right after a cut frame may be taken into the bad frame
    check_totals(1'b1, 1'b0, 0);
    expect_counter(CNT_AFC_RECEIVED, device.afcs_sent - 5, device.afcs_sent);
    expect_counter(CNT_NAC_RECEIVED, device.nacs_sent_good, device.nacs_sent_good + device.nacs_sent_reset);
    expect_counter(CNT_RX_FRAMES_BAD, 8, 8 + device.host.out_of_sequence + device.nacs_sent_bad);
    collect_events();
    expect_events(EV_CRC_ERROR, -1, 1, 256, "CRC_ERROR");
    expect_events(EV_SYMBOL_ERROR, -1, 1, 256, "SYMBOL_ERROR");
    expect_events(EV_NAC_SENT, -1, device.nacs_received, device.nacs_received, "NAC_SENT");
    expect_events(EV_MISMATCH, 5, 3, 3, "MISMATCH for CPort 5");
    expect_events(EV_UNKNOWN_CPORT, -1, 2, 2, "UNKNOWN_CPORT");
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Test: lane faults

  task automatic wait_flush_count(input int count, input real limit_ns);
    int value;
    real start;
    start = $realtime;
    value = -1;
    while ($realtime - start < limit_ns) begin
      read_counter(CNT_FLUSHES, value);
      if (value >= count)
        break;
      wait_ns(50.0);
    end
    if (value < count)
      report_error($sformatf("FLUSHES stays at %0d, expected %0d", value, count));
    else
      note($sformatf("FLUSHES reached %0d", value));
  endtask

  task automatic fault_recovered(input string name, input int nacs_before, input int nacs_expected);
    wait_ns(2500.0);
    rx_feed = 0;
    wait_quiet(10000.0, name, 1'b1);
    if (device.nacs_received - nacs_before != nacs_expected)
      report_error($sformatf("%s: the design sent %0d NACs, expected %0d", name, device.nacs_received - nacs_before, nacs_expected));
    note($sformatf("%s: recovered, %0d frames delivered in all", name, device.sent_new[0] + device.sent_new[1]));
    rx_feed = 1;
  endtask

  task automatic test_lane_faults();
    int nacs;
    logic [31:0] status;
    rx_cports = '{2, 6, 11};
    enable_cport_list();
    set_profile(1'b0, 2400, 1'b0);
    rx_feed = 1;
    tx_feed_length = 100;
    tx_feed = 1;
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    wait_ns(1200.0);

    // stop lane 2 mid-burst: the other lanes overflow, one flush
    note("lane 2 clock stops mid-burst");
    nacs = device.nacs_received;
    rx_running[2] = 0;
    wait_flush_count(1, 1500.0);
    wait_ns(100.0);
    burst_abort();
    wait_ns(60.0);
    rx_running[2] = 1;
    wait_ns(30.0);
    burst_open_skewed(0, 3, 8, 5);
    fault_recovered("lane stop", nacs, 1);

    // lane 1 runs 3% fast until its elastic buffer overflows, one flush
    note("lane 1 clock runs 3% fast");
    nacs = device.nacs_received;
    rx_period[1] = rx_period[1] * 0.97;
    wait_flush_count(2, 4000.0);
    wait_ns(300.0);
    rx_period[1] = NOMINAL_LINE_PERIOD / (1.0 + rx_ppm[1] * 1.0e-6);
    burst_close(8);
    burst_open_skewed(0, 3, 8, 5);
    fault_recovered("elastic buffer overflow", nacs, 1);

    // reset lane 1 mid-traffic
    note("lane 1 reset mid-traffic");
    nacs = device.nacs_received;
    pulse_resets(1'b0, 1'b0, 4'b0010);
    wait_ns(150.0);
    burst_close(8);
    burst_open_skewed(0, 3, 8, 5);
    fault_recovered("lane reset", nacs, 1);

    // lane 3 restarts its burst alone: its marker meets the other lanes' data
    note("lane 3 restarts its burst mid-burst");
    nacs = device.nacs_received;
    lane_restart(3);
    wait_flush_count(4, 1500.0);
    wait_ns(200.0);
    burst_close(8);
    burst_open_skewed(0, 3, 8, 5);
    fault_recovered("misaligned marker", nacs, 1);

    // reset lane 3 while its clock is stopped between bursts
    note("lane 3 reset with its clock stopped");
    rx_feed = 0;
    wait_quiet(8000.0, "before lane 3 reset", 1'b1);
    burst_close(4);
    rx_running[3] = 0;
    wait_ns(20.0);
    rx_rst_n[3] = 1'b0;
    count_edges_core(16);
    rx_rst_n[3] = 1'b1;
    wait_ns(20.0);
    rx_running[3] = 1;
    repeat (6) @(posedge rx_clk[3]);
    nacs = device.nacs_received;
    burst_open_skewed(0, 3, 8, 5);
    rx_feed = 1;
    fault_recovered("lane reset with stopped clock", nacs, 0);

    // lane 0 reset in the middle of a lone maximum frame, replayed as the class's next frame
    note("lane 0 reset in the middle of a lone maximum frame");
    rx_feed = 0;
    wait_quiet(8000.0, "before the lone frame", 1'b1);
    nacs = device.nacs_received;
    void'(device.send(rx_packet(0, 288)));
    while (!(device.current_frame != null && device.current.size() < 40))
      @(posedge core_clk);
    pulse_resets(1'b0, 1'b0, 4'b0001);
    wait_ns(150.0);
    burst_close(8);
    burst_open_skewed(0, 3, 8, 5);
    wait_quiet(8000.0, "lone frame cut by a lane reset", 1'b1);
    if (device.nacs_received - nacs != 1)
      report_error($sformatf("lone frame cut by a lane reset: %0d NACs, expected 1", device.nacs_received - nacs));

    stop_traffic();
    wait_quiet(8000.0, "lane faults");
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      report_error("STATUS.locked is 0 after recovery");
    check_totals(1'b1, 1'b0, 6);
    collect_events();
    expect_events(EV_FLUSH, CAUSE_FULL, 2, 2, "FLUSH (buffer full)");
    expect_events(EV_FLUSH, CAUSE_LANE_RESET, 3, 3, "FLUSH (lane reset)");
    expect_events(EV_LANE_RESET, 0, 1, 1, "LANE_RESET for lane 0");
    expect_events(EV_LANE_RESET, 1, 1, 1, "LANE_RESET for lane 1");
    expect_events(EV_LANE_RESET, 3, 1, 1, "LANE_RESET for lane 3");
    expect_events(EV_FLUSH, CAUSE_TIMEOUT, 0, 0, "FLUSH (marker timeout)");
    expect_events(EV_FLUSH, CAUSE_MISALIGNED, 1, 1, "FLUSH (marker misaligned)");
  endtask

  // ---------------------------------------------------------------------------
  // Test: resets alone, together and from a random state

  // restart the link after a core reset, with stream and register accesses in the first
  // cycle after the reset ends and the receive burst marker in the first rx cycle
  task automatic first_cycle_accesses(input bit with_register);
    packet item;
    logic [31:0] value;
    item = make_packet(0, 46, 17, 1'b1);
    stim_queue.push_back(item);
    item = rx_packet(1, 52);
    queue_expected(item);
    void'(device.send(item, INJECT_NONE, ALTER_NONE, 1'b1, 1'b1));
    burst_open_skewed(0, 3, 8, 5, 0.0);
    if (with_register) begin
      reg_read(REG_ID, value);
      if (value !== ID_VALUE)
        report_error($sformatf("ID read in the first cycle after reset returns 0x%08h", value));
    end
  endtask

  // with filler_check, no new stimulus follows the reset and the device must see only FILLER
  task automatic core_reset_episode(input string name, input bit filler_check);
    bit feed_rx;
    bit feed_tx;
    note(name);
    feed_rx = rx_feed;
    feed_tx = tx_feed;
    if (filler_check) begin
      rx_feed = 0;
      tx_feed = 0;
    end
    pulse_resets(1'b1, 1'b0, 4'h0);
    if (filler_check) begin
      tx_filler_only = 1;
      burst_open_skewed(0, 3, 8, 5, 0.0);
      wait_ns(400.0);
      tx_filler_only = 0;
      rx_feed = feed_rx;
      tx_feed = feed_tx;
    end else begin
      first_cycle_accesses(1'b1);
    end
    enable_cport_list();
    settle_transmit();
  endtask

  // lanes whose reset ended with the core's miss the first marker, so a second burst follows
  task automatic second_burst();
    wait_ns(250.0);
    burst_close(6);
    burst_open_skewed(0, 3, 8, 5);
  endtask

  // the reset lane misses a marker sent in its first cycle, so a second burst follows
  task automatic rx_reset_episode(input int lane);
    int skew [LANES];
    int offset [LANES];
    note($sformatf("rx_rst_n%0d alone in mid-traffic, burst marker in its first cycle after the reset", lane));
    burst_abort();
    pulse_resets(1'b0, 1'b0, 4'(1 << lane));
    for (int index = 0; index < LANES; index++) begin
      skew[index] = (index - lane + LANES) % LANES * 2;
      offset[index] = -1;
    end
    burst_open(skew, offset, 0.0);
    second_burst();
    wait_ns(2000.0);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int flushes;
    int meetings;
    bit met;
    rx_cports = '{1, 2};
    enable_cport_list();
    set_profile(1'b0, 2400, 1'b1);
    check_cports = 0;
    rx_feed = 1;
    tx_feed = 1;
    rx_feed_length = 0;
    tx_feed_length = 0;
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    wait_ns(1500.0);

    // core reset alone, mid-traffic
    core_reset_episode("core_rst_n alone in mid-traffic, accesses in the first cycle after it", 1'b0);
    wait_ns(1500.0);
    core_reset_episode("core_rst_n alone in mid-traffic, no new stimulus after it", 1'b1);
    wait_ns(1500.0);

    // transmit reset alone, mid-traffic: replays only
    note("tx_rst_n alone in mid-traffic");
    pulse_resets(1'b0, 1'b1, 4'h0);
    reg_read(REG_ID, data);
    if (data !== ID_VALUE)
      report_error("ID read after tx_rst_n returns the wrong value");
    settle_transmit();
    wait_ns(2000.0);

    // transmit reset alone with nothing unacknowledged: only FILLER after it
    note("tx_rst_n alone on an idle link");
    stop_traffic();
    wait_quiet(10000.0, "before idle tx reset");
    pulse_resets(1'b0, 1'b1, 4'h0);
    tx_filler_only = 1;
    settle_transmit();
    wait_ns(400.0);
    tx_filler_only = 0;
    rx_feed = 1;
    tx_feed = 1;
    wait_ns(800.0);

    // each receive lane reset alone
    collect_events();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_reset_episode(lane);
      collect_events();
      expect_events(EV_LANE_RESET, lane, 1, 1, $sformatf("LANE_RESET for lane %0d", lane));
      expect_events(EV_FLUSH, CAUSE_LANE_RESET, lane + 1, lane + 1, "FLUSH (lane reset)");
      expect_events(EV_FLUSH, CAUSE_TIMEOUT, 0, lane + 1, "FLUSH (marker timeout)");
    end

    // Step lanes 1 to 3's reset later until the cut frame's CRC_ERROR has met three LANE_RESET
    // events. As the delay grows it meets lane 3's first, so only the later meetings leave a
    // LANE_RESET behind the CRC_ERROR for the log to hold back.
    stop_traffic();
    wait_quiet(10000.0, "before staggered lane resets");
    meetings = 0;
    for (int delay = 0; delay < 10 && meetings < 3; delay++) begin
      staggered_lane_reset(delay, met);
      meetings += met;
    end
    if (meetings < 2)
      report_error($sformatf("the cut frame's CRC_ERROR met %0d LANE_RESET events, so the log order went untested", meetings));

    // core reset while symbol errors are being counted, traffic still stopped
    core_reset_in_symbol_errors(3);
    core_reset_in_symbol_errors(20);
    rx_feed = 1;
    tx_feed = 1;

    // every reset together at its minimum length, a register request held across them
    note("all resets together, a register request held across them");
    fork
      begin
        pulse_resets(1'b1, 1'b1, 4'hF);
        first_cycle_accesses(1'b0);
      end
      begin
        wait_ns(2.0);
        reg_read(REG_ID, data);
        if (data !== ID_VALUE)
          report_error($sformatf("request held across reset returns 0x%08h", data));
      end
    join
    enable_cport_list();
    settle_transmit();
    second_burst();
    wait_ns(1500.0);

    // all together again from a random point of random traffic
    note("all resets together from a random state");
    wait_ns(100.0 + rng.range(0, 900));
    pulse_resets(1'b1, 1'b1, 4'hF);
    first_cycle_accesses(1'b1);
    enable_cport_list();
    settle_transmit();
    second_burst();
    wait_ns(2000.0);

    stop_traffic();
    wait_quiet(12000.0, "resets");
    check_totals(1'b0, 1'b0, -1);
    collect_events();
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Test: resets in each core cycle of a clock-crossing transfer

  task automatic test_reset_crossing();
    rx_cports = '{3, 4};
    enable_cport_list();
    set_profile(1'b0, 2400, 1'b1);
    check_cports = 0;
    rx_feed = 1;
    tx_feed = 1;
    rx_feed_length = 0;
    tx_feed_length = 0;
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    wait_ns(800.0);

    // transmit FIFO crossing: resets at each core cycle of two tx_clk periods
    for (int cycle = 0; cycle < 9; cycle++) begin
      @(posedge tx_clk);
      repeat (cycle) @(posedge core_clk);
      #0.05;
      note($sformatf("tx_rst_n %0d core cycles after a tx_clk edge", cycle));
      pulse_resets(1'b0, 1'b1, 4'h0);
      settle_transmit();
      wait_ns(450.0);
    end
    for (int cycle = 0; cycle < 5; cycle++) begin
      @(posedge tx_clk);
      repeat (cycle) @(posedge core_clk);
      #0.05;
      core_reset_episode($sformatf("core_rst_n %0d core cycles after a tx_clk edge", cycle), 1'b1);
      wait_ns(500.0);
    end

    // elastic buffer crossing: resets at each core cycle of two rx_clk0 periods
    for (int cycle = 0; cycle < 9; cycle++) begin
      @(posedge rx_clk[0]);
      repeat (cycle) @(posedge core_clk);
      #0.05;
      note($sformatf("rx_rst_n0 %0d core cycles after an rx_clk0 edge", cycle));
      burst_abort();
      pulse_resets(1'b0, 1'b0, 4'b0001);
      wait_ns(20.0);
      burst_open_skewed(0, 3, 8, 5);
      wait_ns(600.0);
    end
    for (int cycle = 0; cycle < 5; cycle++) begin
      @(posedge rx_clk[0]);
      repeat (cycle) @(posedge core_clk);
      #0.05;
      core_reset_episode($sformatf("core_rst_n %0d core cycles after an rx_clk0 edge", cycle), 1'b0);
      wait_ns(500.0);
    end

    stop_traffic();
    wait_quiet(12000.0, "reset crossing");
    check_totals(1'b0, 1'b0, -1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: register access to an open segment's CPort entry, register map

  // send a maximum frame to a CPort and stall its expected segment after ten beats
  task automatic hold_segment_open(input int cport);
    packet item;
    exp_pause_beat = 10;
    item = make_packet(0, 288, cport, 1'b1);
    void'(device.send(item));
    while (!(exp_packet != null && exp_beat == 10))
      @(posedge core_clk);
    wait_ns(60.0);
  endtask

  task automatic release_segment();
    wait_ns(40.0);
    exp_pause_beat = -1;
    wait_quiet(4000.0, "cport merge");
  endtask

  task automatic test_cport_merge();
    packet item;
    logic [31:0] word1;
    logic [31:0] word2;
    int segments;
    longint bytes;
    longint first_stamp;
    longint second_stamp;
    real unused_time;
    rx_cports = '{5, 6};
    enable_cport_list();
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();

    // register map
    note("register map");
    expect_register(REG_ID, ID_VALUE, "ID");
    reg_write_word(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL");
    expect_register(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET, "REPLAY_TIMEOUT");
    expect_register(REG_TX_CREDIT_INIT0, 32'd128, "TX_CREDIT_INIT0");
    expect_register(REG_TX_CREDIT_INIT1, 32'd128, "TX_CREDIT_INIT1");
    reg_write_word(REG_REPLAY_TIMEOUT, 32'h0000_5A3C);
    expect_register(REG_REPLAY_TIMEOUT, 32'h0000_5A3C, "REPLAY_TIMEOUT");
    reg_write_word(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    reg_write_word(REG_TX_CREDIT_INIT0, 32'd77);
    expect_register(REG_TX_CREDIT_INIT0, 32'd77, "TX_CREDIT_INIT0");
    reg_write_word(REG_TX_CREDIT_INIT0, 32'd128);
    reg_write_word(REG_TX_CREDIT_INIT1, 32'd100);
    expect_register(REG_TX_CREDIT_INIT1, 32'd100, "TX_CREDIT_INIT1");
    reg_write_word(REG_TX_CREDIT_INIT1, 32'd128);
    expect_register(REG_EVENT_WRITE, 32'h0, "EVENT_WRITE");
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
    expect_register(16'h200C + 16'(16 * 5), 32'h0, "CPORT[5] word 3");
    expect_register(16'h0018, 32'h0, "unused 0x0018");
    reg_write_word(16'h0018, 32'hFFFF_FFFF);
    expect_register(16'h0018, 32'h0, "unused 0x0018 after a write");
    expect_register(16'h00A0, 32'h0, "unused 0x00A0");
    expect_register(16'h3000, 32'h0, "unused 0x3000");
    expect_register(REG_CPORT + 16'(16 * 5), CPORT_ENABLED, "CPORT[5] word 0");

    // all ones into the writable registers
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h0000_0003, "CTRL after writing all ones");
    reg_write_word(REG_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(REG_REPLAY_TIMEOUT, 32'h0000_FFFF, "REPLAY_TIMEOUT after writing all ones");
    reg_write_word(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    reg_write_word(REG_TX_CREDIT_INIT1, 32'hFFFF_FFFF);
    expect_register(REG_TX_CREDIT_INIT1, 32'h0000_07FF, "TX_CREDIT_INIT1 after writing all ones");
    reg_write_word(REG_TX_CREDIT_INIT1, 32'd128);
    for (int word = 0; word < 3; word++) begin
      reg_write_word(REG_CPORT + 16'(16 * 16 + 4 * word), 32'hFFFF_FFFF);
      expect_register(REG_CPORT + 16'(16 * 16 + 4 * word), word == 0 ? 32'h0000_0003 : 32'hFFFF_FFFF,
                      $sformatf("CPORT[16] word %0d after writing all ones", word));
    end

    // entry 16 holds a pattern that no segment below may touch
    reg_write_word(REG_CPORT + 16'(16 * 16), CPORT_OPEN);
    reg_write_word(REG_CPORT + 16'(16 * 16 + 4), 32'h0003_0005);
    reg_write_word(REG_CPORT + 16'(16 * 16 + 8), 32'h0000_1234);

    // some traffic both ways
    for (int index = 0; index < 6; index++) begin
      item = make_packet(index % 2, 80 + 16 * index, 6, 1'b1);
      void'(device.send(item));
      stim_queue.push_back(make_packet(index % 2, 64, 0, 1'b1));
    end
    wait_quiet(6000.0, "cport merge traffic");

    // counters clear on write
    expect_counter(CNT_AFC_SENT, device.afcs_received);
    reg_write_word(REG_COUNTER_BASE + 16'(4 * CNT_AFC_SENT), 32'h0);
    expect_counter(CNT_AFC_SENT, 0);
    device.afcs_received = 0;

    // 48-bit counters read through their snapshot
    read_wide(REG_TIMESTAMP_LOW, first_stamp, unused_time);
    read_wide(REG_TIMESTAMP_LOW, second_stamp, unused_time);
    if (second_stamp <= first_stamp)
      report_error($sformatf("TIMESTAMP went from %0d to %0d", first_stamp, second_stamp));

    // a segment on CPort 5 that leaves its message open
    item = make_packet(0, 60, 5, 1'b0);
    void'(device.send(item));
    wait_quiet(4000.0, "cport merge open message");
    expect_register(REG_CPORT + 16'(16 * 5), CPORT_ENABLED | CPORT_OPEN, "CPORT[5] word 0 with an open message");
    reg_read(REG_CPORT + 16'(16 * 5 + 4), word1);
    reg_read(REG_CPORT + 16'(16 * 5 + 8), word2);
    segments = word1[15:0];
    bytes = word2;

    // long segment on CPort 5, held open by stalling its expected stream
    hold_segment_open(5);
    note("CPort 5 segment open: read, then write words 0 and 2");
    expect_register(REG_CPORT + 16'(16 * 5 + 4), word1, "CPORT[5] word 1 during its segment");
    expect_register(REG_CPORT + 16'(16 * 5 + 8), word2, "CPORT[5] word 2 during its segment");
    expect_register(REG_CPORT + 16'(16 * 5), CPORT_ENABLED | CPORT_OPEN, "CPORT[5] word 0 during its segment");
    reg_write_word(REG_CPORT + 16'(16 * 5), CPORT_ENABLED | CPORT_OPEN);
    reg_write_word(REG_CPORT + 16'(16 * 5 + 8), 32'd1000);
    expect_register(REG_CPORT + 16'(16 * 5 + 8), 32'd1000, "CPORT[5] word 2 written during its segment");
    release_segment();

    // written fields kept, the segment's own updates on top
    expect_register(REG_CPORT + 16'(16 * 5), CPORT_ENABLED, "CPORT[5] word 0 after the merged write");
    expect_register(REG_CPORT + 16'(16 * 5 + 4), {16'h0, 16'(segments + 1)}, "CPORT[5] word 1 after the segment");
    expect_register(REG_CPORT + 16'(16 * 5 + 8), 32'd1288, "CPORT[5] word 2 after the segment");

    // entry disabled during its segment: the enabled bit held at the segment's end decides
    note("CPort 5 disabled during its segment");
    hold_segment_open(5);
    reg_write_word(REG_CPORT + 16'(16 * 5), 32'h0);
    release_segment();
    expect_register(REG_CPORT + 16'(16 * 5), 32'h0, "CPORT[5] word 0 after a segment while disabled");
    expect_register(REG_CPORT + 16'(16 * 5 + 4), {16'h0, 16'(segments + 1)}, "CPORT[5] word 1 after a segment while disabled");
    expect_register(REG_CPORT + 16'(16 * 5 + 8), 32'd1288, "CPORT[5] word 2 after a segment while disabled");
    cport_used[5] = 0;

    // back-to-back short segments of one CPort meet its write-back
    note("back-to-back segments on CPort 6");
    for (int index = 0; index < 8; index++) begin
      item = make_packet(index % 2, 4 + 2 * index, 6, index % 3 != 0);
      void'(device.send(item));
    end
    wait_quiet(4000.0, "cport bypass");

    // transmitter disabled and enabled again
    note("CTRL.tx_enable off and on");
    tx_break_allowed = 1;
    reg_write_word(REG_CTRL, 32'h2);
    wait_ns(200.0);
    if (tx_burst[0] !== 1'b0)
      report_error("transmit burst still up with CTRL.tx_enable 0");
    reg_write_word(REG_CTRL, 32'h3);
    settle_transmit();
    stim_queue.push_back(make_packet(1, 90, 0, 1'b1));
    wait_quiet(4000.0, "tx enable");
    check_totals(1'b1, 1'b1, 0);
    expect_register(REG_CPORT + 16'(16 * 16), CPORT_OPEN, "CPORT[16] word 0 after segments of other CPorts");
    expect_register(REG_CPORT + 16'(16 * 16 + 4), 32'h0003_0005, "CPORT[16] word 1 after segments of other CPorts");
    expect_register(REG_CPORT + 16'(16 * 16 + 8), 32'h0000_1234, "CPORT[16] word 2 after segments of other CPorts");

    // A lane reset logs FLUSH just as the core reset asserts. Nothing of it may reach the log
    // after the reset, and the reset clears every CPort entry, entry 16 included.
    note("core reset three cycles into a lane reset: empty log and CPort table");
    fork
      begin
        rx_rst_n[0] = 1'b0;
        hold_rx_reset(0);
      end
      begin
        repeat (3)
          @(posedge core_clk);
        #0.1;
        pulse_resets(1'b1, 1'b0, 4'h0);
      end
    join
    settle_transmit();
    wait_ns(200.0);
    expect_register(REG_EVENT_WRITE, 32'h0, "EVENT_WRITE after a core reset");
    expect_register(REG_EVENT_LOG, 32'h0, "EVENT_LOG_LOW[0] after a core reset");
    expect_register(REG_EVENT_LOG + 16'd4, 32'h0, "EVENT_LOG_HIGH[0] after a core reset");
    for (int cport = 0; cport < cport_count; cport++)
      for (int word = 0; word < 3; word++)
        expect_register(REG_CPORT + 16'(16 * cport + 4 * word), 32'h0, $sformatf("CPORT[%0d] word %0d after a core reset", cport, word));
    expect_register(REG_EVENT_WRITE, 32'h0, "EVENT_WRITE at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Test: compare stalled, short frames, receive buffer full

  task automatic test_stall();
    int waited;
    int stalled_at;
    rx_cports = '{8, 9, 10, 13};
    enable_cport_list();
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();

    // device credit before the first AFC: 20 units cover two maximum frames
    note("TX_CREDIT_INIT0 of 20 units, no AFC from the device");
    write_credit_init(0, 20);
    device.withhold_afc = 1;
    for (int index = 0; index < 4; index++)
      stim_queue.push_back(make_packet(0, 288, 0, 1'b1));
    wait_ns(1500.0);
    if (device.frames_received[0] != 2)
      report_error($sformatf("%0d TC0 frames sent on 20 units of initial credit, expected 2", device.frames_received[0]));
    device.withhold_afc = 0;
    device.afc_request[0] = 1;
    wait_quiet(4000.0, "initial credit");
    reg_write_word(REG_TX_CREDIT_INIT0, 32'd128);

    tx_feed_length = 34;
    tx_feed = 1;

    // short frames back to back, compare running
    note("150 short frames back to back");
    for (int index = 0; index < 150; index++)
      void'(device.send(rx_packet(index % 2, 34)));
    wait_quiet(6000.0, "short frames", 1'b1);

    // 120 short frames while the compare is stalled
    note("120 short frames with the compare stalled");
    exp_hold = 1;
    device.credit_blocked = 0;
    for (int index = 0; index < 120; index++)
      void'(device.send(rx_packet(index % 2, 34)));
    waited = 0;
    while (device.outstanding() != 0 && waited < 12000) begin
      @(posedge core_clk);
      waited++;
    end
    if (device.outstanding() != 0)
      report_error($sformatf("%0d short frames not acknowledged with the compare stalled", device.outstanding()));
    if (device.credit_blocked != 0)
      report_error("the device ran out of credit for 120 short frames");
    exp_hold = 0;
    wait_quiet(8000.0, "short frames stalled", 1'b1);

    // maximum frames of TC0 until the receive buffer is full
    note("compare stalled until the receive buffer fills");
    exp_hold = 1;
    device.credit_blocked = 0;
    for (int index = 0; index < 24; index++)
      void'(device.send(rx_packet(0, 288)));
    waited = 0;
    while (device.credit_blocked == 0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_ns(1500.0);
    stalled_at = device.sent_new[0];
    if (device.credit_blocked == 0)
      report_error("the device never ran out of credit with the compare stalled");
    if (device.waiting.size() == 0)
      report_error("every frame was sent with the compare stalled");
    note($sformatf("device stopped for credit with %0d frames waiting", device.waiting.size()));
    exp_hold = 0;
    wait_quiet(12000.0, "receive buffer full", 1'b1);
    if (device.sent_new[0] == stalled_at)
      report_error("traffic did not resume after the compare was released");
    tx_feed = 0;
    wait_quiet(4000.0, "stall");
    check_totals(1'b1, 1'b1, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: lost AFC and lost NAC

  task automatic test_lost_ack();
    int waited;
    int afcs;
    int fsn;
    int duplicates;
    logic [31:0] status;
    packet item;
    rx_cports = '{12};
    enable_cport_list();
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();

    // a few frames to move the sequence numbers
    for (int index = 0; index < 5; index++)
      void'(device.send(rx_packet(0, 34)));
    wait_quiet(4000.0, "lost ack warm-up");

    // frame A, whose AFC is lost; every TC0 AFC is lost until A is replayed
    note("frame A accepted, its AFC lost");
    device.drop_afc[0] = 1000;
    fsn = device.next_fsn[0];
    item = rx_packet(0, 34);
    void'(device.send(item));
    waited = 0;
    while (device.drop_afc[0] == 1000 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (device.drop_afc[0] == 1000)
      report_error("no AFC for frame A");

    // frame B with a CRC error, whose NAC is lost
    note("frame B corrupted, its NAC lost");
    device.drop_nac = 1;
    item = rx_packet(0, 34);
    void'(device.send(item, INJECT_CRC));
    waited = 0;
    while (device.drop_nac != 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (device.drop_nac != 0)
      report_error("no NAC for frame B");
    wait_ns(400.0);
    reg_read(REG_STATUS, status);
    if (status[5:4] == 2'b00)
      report_error("STATUS shows no NAC state after the bad frame");
    device.drop_afc[0] = 0;

    // the device times out and replays A alone: a duplicate, answered with an AFC
    note("device replays A");
    afcs = device.afcs_received;
    device.replay_oldest(0, 1);
    waited = 0;
    while (device.afcs_received == afcs && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (device.afcs_received == afcs)
      report_error("the duplicate of A was not answered with an AFC");
    else if (device.last_afc_fsn[0] != fsn)
      report_error($sformatf("AFC for the duplicate carries FSN %0d, expected %0d", device.last_afc_fsn[0], fsn));
    if (device.unacked[0].size() != 1)
      report_error($sformatf("%0d frames unacknowledged after the duplicate's AFC, expected 1", device.unacked[0].size()));

    // then B, replayed, clears the NAC state
    note("device replays B");
    device.start_replay();
    wait_quiet(4000.0, "lost ack");
    reg_read(REG_STATUS, status);
    if (status[5:4] != 2'b00)
      report_error("STATUS still shows NAC state after the replay");
    expect_counter(CNT_RX_DUPLICATES, 1);
    expect_counter(CNT_NAC_SENT, 1);
    collect_events();
    expect_events(EV_DUPLICATE, -1, 1, 1, "DUPLICATE");

    // transmit side: the device's AFC is lost, the replay timer resends the frame
    note("transmitted frame whose AFC is lost: replay timer");
    reg_write_word(REG_REPLAY_TIMEOUT, 32'd400);
    device.withhold_afc = 1;
    device.replays_allowed = 1;
    duplicates = device.duplicates_received;
    stim_queue.push_back(make_packet(1, 120, 0, 1'b1));
    waited = 0;
    while (device.duplicates_received == duplicates && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (device.duplicates_received == duplicates)
      report_error("no replay after REPLAY_TIMEOUT");
    device.withhold_afc = 0;
    device.afc_request[1] = 1;
    wait_ns(1200.0);
    duplicates = device.duplicates_received;
    wait_ns(1200.0);
    if (device.duplicates_received != duplicates)
      report_error("replays continue after the AFC");
    device.replays_allowed = 0;
    wait_quiet(4000.0, "replay timer");
    collect_events();
    expect_events(EV_REPLAY_TIMEOUT, 1, 1, 64, "REPLAY_TIMEOUT for TC1");
    expect_counter(CNT_REPLAYS, 1, 64);
    check_totals(1'b1, 1'b1, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: credit waits, request-bit AFCs and the replay timer

  // restart both sides of the link from a core reset
  task automatic restart_link(input string name);
    note(name);
    pulse_resets(1'b1, 1'b0, 4'h0);
    burst_open_skewed(0, 3, 8, 5);
    enable_cport_list();
    settle_transmit();
  endtask

  task automatic wait_frames(input int tc, input int count, input int limit = 6000);
    int waited;
    waited = 0;
    while (device.frames_received[tc] < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_requests(input int tc, input int count, input int limit);
    int waited;
    waited = 0;
    while (device.requests_received[tc] < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // start time on the lanes of the last AFC of a class with the request bit
  function automatic real request_time(int tc);
    for (int index = device.host_log.size() - 1; index >= 0; index--)
      if (device.host_log[index].kind == FRAME_AFC && device.host_log[index].tc == tc && device.host_log[index].request)
        return device.host_log[index].start_time;
    return -1.0;
  endfunction

  // index of the first data frame in the device's log from a mark on
  function automatic int first_data_after(int mark);
    for (int index = mark; index < device.host_log.size(); index++)
      if (device.host_log[index].kind == FRAME_DATA)
        return index;
    return -1;
  endfunction

  function automatic void expect_frames(int tc, int count, string what);
    if (device.frames_received[tc] != count)
      report_error($sformatf("%s: %0d TC%0d frames on the transmit lanes, expected %0d", what, device.frames_received[tc], tc, count));
    else
      note($sformatf("%s: %0d TC%0d frames, as expected", what, count, tc));
  endfunction

  // Both classes run out of credit at 18 units. Then an AFC of one class is followed by a
  // data frame of the other, whose start symbol must not carry the AFC's credit across.
  task automatic other_class_credit();
    restart_link("core reset, both classes held at 18 units of credit");
    write_credit_init(0, 18);
    write_credit_init(1, 18);
    device.credit_fixed = '{18, 18};
    for (int index = 0; index < 4; index++) begin
      if (index < 3)
        stim_queue.push_back(make_packet(0, 288, 0, 1'b1));
      stim_queue.push_back(make_packet(1, 288, 0, 1'b1));
    end
    wait_frames(0, 2);
    wait_frames(1, 2);
    wait_ns(800.0);
    expect_frames(0, 2, "18 units of credit");
    expect_frames(1, 2, "18 units of credit");

    // only the AFCs below reach the design from now on
    device.withhold_afc = 1;
    note("AFC of TC1 with 35 units, then a TC0 data frame: TC0 stays at 18 units");
    device.credit_fixed[1] = 35;
    device.afc_request[1] = 1;
    wait_ns(100.0);
    void'(device.send(rx_packet(0, 40)));
    wait_ns(1000.0);
    expect_frames(0, 2, "TC0 after an AFC of TC1");

    // TC0 and then TC1 send one more frame each, and TC1 waits again at 27 units
    note("AFC of TC0 with 44 units, then a TC1 data frame: TC1 stays at 35 units");
    device.credit_fixed[0] = 44;
    device.afc_request[0] = 1;
    wait_frames(0, 3);
    wait_frames(1, 3);
    void'(device.send(rx_packet(1, 40)));
    wait_ns(1000.0);
    expect_frames(0, 3, "TC0 on 44 units");
    expect_frames(1, 3, "TC1 after an AFC of TC0");

    device.withhold_afc = 0;
    device.credit_fixed = '{-1, -1};
    device.afc_request = '{1, 1};
    wait_quiet(6000.0, "credit released");
    expect_frames(1, 4, "TC1 after its credit is released");
  endtask

  // a frame waits for credit and the AFC that reopens it is lost
  task automatic lost_credit_afc();
    int timeout;
    real wait_start;
    real first_request;
    real second_request;
    real resumed;
    real cycles;

    timeout = 600;
    restart_link("core reset, a TC0 frame waits for credit, replay timer off");
    reg_write_word(REG_CTRL, 32'h1);
    reg_write_word(REG_REPLAY_TIMEOUT, 32'(timeout));
    write_credit_init(0, 18);
    device.credit_fixed[0] = 18;
    for (int index = 0; index < 3; index++)
      stim_queue.push_back(make_packet(0, 288, 0, 1'b1));
    wait_frames(0, 2);
    wait_start = stim_done_time;

    // the wait is counted with the replay timer off
    wait_requests(0, 1, 2 * timeout);
    first_request = request_time(0);
    cycles = (first_request - wait_start) / core_period;
    if (device.requests_received[0] != 1)
      report_error($sformatf("%0d AFCs with the request bit after %0d cycles of waiting for credit", device.requests_received[0], timeout));
    else if (cycles < timeout || cycles > timeout + 64)
      report_error($sformatf("AFC with the request bit %0.1f cycles after the frame began to wait, REPLAY_TIMEOUT is %0d", cycles, timeout));
    else
      note($sformatf("AFC with the request bit %0.1f cycles after the frame began to wait", cycles));
    expect_frames(0, 2, "answer of 18 units");

    // the answer that reopens credit is lost, so the request comes again
    wait_ns(100.0);
    device.credit_fixed[0] = -1;
    device.lose_afc[0] = 1;
    device.afc_request[0] = 1;
    wait_requests(0, 2, 2 * timeout);
    second_request = request_time(0);
    cycles = (second_request - first_request) / core_period;
    if (device.requests_received[0] != 2)
      report_error("no second AFC with the request bit while the frame still waits");
    else if (cycles < timeout - 6 || cycles > timeout + 12)
      report_error($sformatf("second AFC with the request bit %0.1f cycles after the first, REPLAY_TIMEOUT is %0d", cycles, timeout));
    else
      note($sformatf("second AFC with the request bit %0.1f cycles after the first", cycles));
    if (device.afcs_lost != 1)
      report_error($sformatf("%0d device AFCs lost, expected 1", device.afcs_lost));

    // the answer to the second request reopens credit
    wait_frames(0, 3, 600);
    resumed = device.last_sof_time;
    expect_frames(0, 3, "credit reopened by the answer to the request");
    if (device.frames_received[0] == 3)
      note($sformatf("third frame on the lanes %0.1f ns after the second request", resumed - second_request));
    wait_ns(1200.0);
    if (device.requests_received[0] != 2)
      report_error($sformatf("%0d AFCs with the request bit, more than 2, after credit was reopened", device.requests_received[0]));
    reg_write_word(REG_CTRL, 32'h3);
    reg_write_word(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    wait_quiet(4000.0, "lost credit AFC");
  endtask

  // the device asks for credit, and the design answers with an AFC of the class
  task automatic device_requests();
    int afcs;
    int requests;
    int waited;
    for (int step = 0; step < 2; step++) begin
      int tc;
      tc = 1 - step;
      note($sformatf("AFC of TC%0d with the request bit from the device", tc));
      afcs = device.afcs_class[tc];
      requests = device.requests_received[tc];
      device.ask_credit[tc] = 1;
      device.afc_request[tc] = 1;
      waited = 0;
      while (device.afcs_class[tc] == afcs && waited < 1200) begin
        @(posedge core_clk);
        waited++;
      end
      wait_ns(300.0);
      if (device.requests_sent[tc] != 1)
        report_error($sformatf("the device sent %0d AFCs of TC%0d with the request bit, expected 1", device.requests_sent[tc], tc));
      if (device.afcs_class[tc] - afcs != 1)
        report_error($sformatf("the design answered the request of TC%0d with %0d AFCs, expected 1", tc, device.afcs_class[tc] - afcs));
      if (device.requests_received[tc] != requests)
        report_error($sformatf("the answer of TC%0d carries the request bit", tc));
    end
  endtask

  // a replay timer of 0x1400 cycles fires no earlier
  task automatic replay_timer_length();
    int timeout;
    int mark;
    int waited;
    int first;
    int replay;
    int duplicates;
    real cycles;
    timeout = 32'h1400;
    note($sformatf("TC0 replay timer of %0d cycles", timeout));
    reg_write_word(REG_REPLAY_TIMEOUT, 32'(timeout));
    device.withhold_afc = 1;
    device.replays_allowed = 1;
    mark = device.host_log.size();
    duplicates = device.duplicates_class[0];
    stim_queue.push_back(make_packet(0, 100, 0, 1'b1));
    waited = 0;
    while (device.duplicates_class[0] == duplicates && waited < timeout + 2000) begin
      @(posedge core_clk);
      waited++;
    end
    first = first_data_after(mark);
    replay = -1;
    for (int index = mark; index < device.host_log.size(); index++)
      if (device.host_log[index].kind == FRAME_DATA && device.host_log[index].replayed && replay < 0)
        replay = index;
    if (first < 0 || replay < 0) begin
      report_error("no TC0 replay from the replay timer");
    end else begin
      cycles = (device.host_log[replay].start_time - device.host_log[first].start_time) / core_period;
      if (cycles < timeout - 6 || cycles > timeout + 40)
        report_error($sformatf("TC0 replayed %0.1f cycles after its first transmission, REPLAY_TIMEOUT is %0d", cycles, timeout));
      else
        note($sformatf("TC0 replayed %0.1f cycles after its first transmission", cycles));
    end
    device.withhold_afc = 0;
    device.afc_request[0] = 1;
    wait_ns(400.0);
    device.replays_allowed = 0;
    reg_write_word(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    wait_quiet(4000.0, "replay timer length");
  endtask

  // tx_enable returns in the cycle in which the TC0 timer expires: the replay goes first
  task automatic timer_meets_enable();
    int timeout;
    int mark;
    int waited;
    int first;
    timeout = 48;
    reg_write_word(REG_REPLAY_TIMEOUT, 32'(timeout));
    reg_write_word(REG_CTRL, 32'h1);
    device.replays_allowed = 1;
    for (int late = 1; late <= 3; late += 2) begin
      note($sformatf("CTRL.tx_enable back %0d cycles after the TC0 timer reaches REPLAY_TIMEOUT", late));
      device.withhold_afc = 1;
      stim_queue.push_back(make_packet(0, 60, 0, 1'b1));
      wait_frames(0, device.frames_received[0] + 1);
      wait_ns(100.0);

      // a TC1 frame waits with the transmitter off
      tx_break_allowed = 1;
      reg_write_word(REG_CTRL, 32'h0);
      stim_queue.push_back(make_packet(1, 60, 0, 1'b1));
      wait_ns(150.0);
      mark = device.host_log.size();

      // Both writes take the same number of cycles from the request, so the timer
      // starts counting exactly timeout + late cycles before tx_enable rises.
      @(posedge core_clk);
      fork
        reg_write_word(REG_CTRL, 32'h2);
      join_none
      repeat (timeout + late)
        @(posedge core_clk);
      reg_write_word(REG_CTRL, 32'h3);
      settle_transmit();
      waited = 0;
      while ((device.host_log.size() < mark + 2 || first_data_after(mark) < 0) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      wait_ns(300.0);
      first = first_data_after(mark);
      if (first < 0)
        report_error("nothing sent after CTRL.tx_enable returned");
      else if (!(device.host_log[first].tc == 0 && device.host_log[first].replayed))
        report_error($sformatf("%s went ahead of the TC0 replay that the timer started", record_text(first)));
      else
        note("TC0 replay first, then the waiting TC1 frame");

      // acknowledge with the timer off, so that no further replay starts
      reg_write_word(REG_CTRL, 32'h1);
      device.withhold_afc = 0;
      device.afc_request = '{1, 1};
      wait_quiet(4000.0, "timer and tx_enable");
    end
    device.replays_allowed = 0;
    reg_write_word(REG_CTRL, 32'h3);
    reg_write_word(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
  endtask

  task automatic test_credit();
    rx_cports = '{4, 13};
    enable_cport_list();
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();

    // two maximum frames on 17 units: the second waits
    note("TX_CREDIT_INIT1 of 17 units, two maximum TC1 frames, no AFC from the device");
    write_credit_init(1, 17);
    device.withhold_afc = 1;
    stim_queue.push_back(make_packet(1, 288, 0, 1'b1));
    stim_queue.push_back(make_packet(1, 288, 0, 1'b1));
    wait_frames(1, 1);
    wait_ns(1200.0);
    expect_frames(1, 1, "17 units of initial credit");
    device.withhold_afc = 0;
    device.afc_request[1] = 1;
    wait_quiet(4000.0, "initial credit of 17");
    expect_frames(1, 2, "after the AFC");

    other_class_credit();
    lost_credit_afc();
    device_requests();
    replay_timer_length();
    timer_meets_enable();

    wait_quiet(4000.0, "credit");
    check_totals(1'b1, 1'b1, 0);
    if (device.requests_received[0] + device.requests_received[1] != 2)
      report_error($sformatf("%0d AFCs with the request bit since the last core reset, expected 2",
                             device.requests_received[0] + device.requests_received[1]));
    collect_events();
    expect_events(EV_REPLAY_TIMEOUT, 0, 3, 64, "REPLAY_TIMEOUT for TC0");
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Test: replays at frame boundaries, resets and acknowledgements

  task automatic wait_idle_lanes();
    int waited;
    waited = 0;
    while (device.fillers_since_frame < 64 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // wait until the stimulus port has taken a number of beats of the packet it is sending
  task automatic wait_stim_beat(input int beat, input int limit = 4000);
    int waited;
    waited = 0;
    while (!(stim_packet != null && stim_beat >= beat) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_sofs(input int count, input int limit = 4000);
    int waited;
    waited = 0;
    while (device.sofs_seen < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_duplicates(input int count, input int limit = 4000);
    int waited;
    waited = 0;
    while (device.duplicates_received < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // wait for the NAC's group to be captured on every lane and return its capture time
  task automatic nac_capture(output int group, output real capture);
    int waited;
    waited = 0;
    while (device.nac_group < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    group = device.nac_group;
    while (!(group_lanes.exists(group) && group_lanes[group] == LANES) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    capture = group_lanes.exists(group) ? group_capture[group] : $realtime;
  endtask

  function automatic string record_text(int index);
    line_record record;
    string replay_text;
    if (index < 0 || index >= device.host_log.size())
      return "nothing";
    record = device.host_log[index];
    replay_text = "";
    if (record.replayed)
      replay_text = " (replay)";
    case (record.kind)
      FRAME_DATA: return $sformatf("TC%0d FSN %0d%s", record.tc, record.fsn, replay_text);
      FRAME_AFC: return $sformatf("AFC TC%0d", record.tc);
      default: return "NAC";
    endcase
  endfunction

  // a NAC reaches the design during the last words of its only unacknowledged frame
  task automatic nac_in_last_words();
    int mark;
    int fsn;
    int group;
    int first;
    int replayed;
    real capture;
    note("NAC during the last words of the only unacknowledged frame");
    device.withhold_afc = 1;

    // The builder takes a beat per two frame words, and the NAC needs about 30 cycles to reach
    // the arbiter, so beats 8 to 20 of 36 place it over the last words of the frame.
    for (int beat = 8; beat <= 20; beat += 2) begin
      wait_idle_lanes();
      mark = device.host_log.size();
      fsn = device.receive_fsn[0];
      stim_queue.push_back(make_packet(0, 288, 0, 1'b1));
      wait_stim_beat(beat);
      device.nac_group = -1;
      device.force_nac_position = 0;
      nac_capture(group, capture);
      wait_duplicates(device.duplicates_received + 1);
      wait_ns(100.0);
      replayed = 0;
      first = -1;
      for (int index = mark; index < device.host_log.size(); index++)
        if (device.host_log[index].kind == FRAME_DATA && device.host_log[index].fsn == fsn) begin
          if (device.host_log[index].replayed)
            replayed++;
          else if (first < 0)
            first = index;
        end
      if (first < 0)
        report_error($sformatf("TC0 FSN %0d never reached the device", fsn));
      else if (replayed != 1)
        report_error($sformatf("TC0 FSN %0d replayed %0d times after a NAC at beat %0d, expected once", fsn, replayed, beat));
      else
        note($sformatf("NAC at beat %0d, captured %0.1f ns before the frame's end on the lanes: replayed whole",
                       beat, device.host_log[first].end_time - capture));
      device.afc_request[0] = 1;
      wait_ns(200.0);
    end
    device.withhold_afc = 0;
  endtask

  // tx_rst_n at its minimum length in the middle of a maximum frame
  task automatic tx_reset_mid_frame();
    int mark;
    int fsn;
    int first;
    for (int beat = 6; beat <= 30; beat += 8) begin
      note($sformatf("tx_rst_n at beat %0d of a 147-symbol frame", beat));
      wait_idle_lanes();
      fsn = device.receive_fsn[1];
      stim_queue.push_back(make_packet(1, 288, 0, 1'b1));
      stim_queue.push_back(make_packet(0, 60, 0, 1'b1));
      wait_stim_beat(beat);
      pulse_resets(1'b0, 1'b1, 4'h0);
      mark = device.host_log.size();
      settle_transmit();
      wait_quiet(4000.0, "tx reset in a frame");
      first = first_data_after(mark);
      if (first < 0 || device.host_log[first].tc != 1 || device.host_log[first].fsn != fsn)
        report_error($sformatf("first frame after tx_rst_n is %s, expected TC1 FSN %0d whole", record_text(first), fsn));
      if (device.receive_fsn[1] != (fsn + 1) % FSN_MODULO)
        report_error($sformatf("TC1 FSN %0d did not reach the device whole after tx_rst_n", fsn));
    end
  endtask

  // A TC0 frame is presented so that its grant falls around the cycle in which the NAC is
  // registered. The first replayed frame must still meet the latency bound, unless the new
  // frame started first and delays it by its own length.
  task automatic nac_around_grant(input real bound);
    int group;
    int mark;
    int first;
    int duplicates;
    int frames;
    int fsn;
    real capture;
    real latency;
    note("NAC registered around the grant of a new frame");
    device.withhold_afc = 1;
    fsn = device.receive_fsn[1];
    stim_queue.push_back(make_packet(1, 34, 0, 1'b1));
    wait_frames(1, device.frames_received[1] + 1);
    for (int offset = 2; offset <= 10; offset++) begin
      wait_idle_lanes();
      duplicates = device.duplicates_received;
      frames = device.frames_received[0];
      mark = device.host_log.size();
      device.nac_group = -1;
      device.force_nac_position = offset % 4;
      nac_capture(group, capture);
      while ($realtime < capture + offset * core_period)
        @(posedge core_clk);
      stim_queue.push_back(make_packet(0, 34, 0, 1'b1));
      wait_duplicates(duplicates + 1);
      wait_frames(0, frames + 1);
      wait_ns(100.0);
      first = first_data_after(mark);
      if (first < 0) begin
        report_error($sformatf("nothing on the lanes after the NAC (offset %0d)", offset));
        continue;
      end
      latency = device.host_log[first].start_time - capture;
      if (device.host_log[first].tc == 1 && device.host_log[first].replayed) begin
        if (latency > bound)
          report_error($sformatf("offset %0d: replay %0.2f ns after the NAC, bound %0.2f ns", offset, latency, bound));
        else
          note($sformatf("offset %0d: replay first, %0.2f ns after the NAC", offset, latency));
      end else if (device.host_log[first].tc == 0 && !device.host_log[first].replayed) begin
        if (latency > bound)
          report_error($sformatf("offset %0d: new frame %0.2f ns after the NAC went ahead of the replay", offset, latency));
        else if (record_text(first + 1) != $sformatf("TC1 FSN %0d (replay)", fsn))
          report_error($sformatf("offset %0d: %s follows the new frame, expected the TC1 replay", offset, record_text(first + 1)));
        else
          note($sformatf("offset %0d: new frame already started, replay right behind it", offset));
      end else begin
        report_error($sformatf("offset %0d: %s first after the NAC", offset, record_text(first)));
      end
      device.afc_request[0] = 1;
      wait_ns(150.0);
    end
  endtask

  // frames right behind the NAC raise AFC requests while the replay is being started
  task automatic afc_requests_after_nac(input real bound);
    int group;
    int mark;
    int duplicates;
    int afcs;
    real capture;
    real latency;
    note("AFC requests raised just after a NAC group");
    for (int position = 0; position < 8; position++) begin
      wait_idle_lanes();
      duplicates = device.duplicates_received;
      afcs = device.afcs_received;
      mark = device.host_log.size();
      void'(device.send(rx_packet(1, 2 + position % 3)));
      void'(device.send(rx_packet(0, 2)));
      device.nac_group = -1;
      device.force_nac_position = position;
      nac_capture(group, capture);
      wait_duplicates(duplicates + 1);
      wait_ns(250.0);
      latency = mark < device.host_log.size() ? device.host_log[mark].start_time - capture : 0.0;
      if (record_text(mark) != $sformatf("TC1 FSN %0d (replay)", (device.receive_fsn[1] + FSN_MODULO - 1) % FSN_MODULO))
        report_error($sformatf("NAC at position %0d: %s is first on the lanes, expected the TC1 replay", position, record_text(mark)));
      else if (latency > bound)
        report_error($sformatf("NAC at position %0d: replay %0.2f ns after the NAC, bound %0.2f ns", position, latency, bound));
      else
        note($sformatf("NAC at position %0d: replay first after %0.2f ns, then %s", position, latency, record_text(mark + 1)));
      if (device.afcs_received - afcs < 2)
        report_error($sformatf("NAC at position %0d: %0d AFCs for the two frames behind it", position, device.afcs_received - afcs));
    end
  endtask

  // after a NAC, an AFC covers the first two replayed frames while the first is being sent
  task automatic afc_during_replay();
    int mark;
    int fsn;
    int waited;
    int found [3];
    int order [$];
    note("NAC, then an AFC for the first two replayed frames while the first is sent");
    device.withhold_afc = 1;
    fsn = device.receive_fsn[0];
    stim_queue.push_back(make_packet(0, 288, 0, 1'b1));
    stim_queue.push_back(make_packet(0, 100, 0, 1'b1));
    stim_queue.push_back(make_packet(0, 100, 0, 1'b1));
    wait_frames(0, device.frames_received[0] + 3);
    wait_idle_lanes();
    mark = device.host_log.size();
    device.nac_group = -1;
    device.force_nac_position = 2;
    waited = 0;
    while (device.nac_group < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end

    // The AFC follows the NAC by about six groups, so it reaches the design some 20 words
    // into the 74-word replay of the first frame.
    repeat (24)
      @(posedge core_clk);
    device.afc_fsn_forced[0] = (fsn + 1) % FSN_MODULO;
    device.afc_request[0] = 1;
    wait_ns(600.0);
    found = '{0, 0, 0};
    for (int index = mark; index < device.host_log.size(); index++)
      if (device.host_log[index].kind == FRAME_DATA) begin
        order.push_back(index);
        if (device.host_log[index].tc == 0 && fsn_distance(device.host_log[index].fsn, fsn) < 3)
          found[fsn_distance(device.host_log[index].fsn, fsn)]++;
      end
    if (order.size() == 0 || device.host_log[order[0]].fsn != fsn)
      report_error($sformatf("first frame after the NAC is %s, expected TC0 FSN %0d", order.size() ? record_text(order[0]) : "nothing", fsn));
    if (found[1] != 0)
      report_error($sformatf("TC0 FSN %0d sent again after an AFC acknowledged it during the replay", (fsn + 1) % FSN_MODULO));
    if (found[0] != 1 || found[2] != 1)
      report_error($sformatf("replay after the AFC sent FSN %0d %0d times and FSN %0d %0d times, expected once each",
                             fsn, found[0], (fsn + 2) % FSN_MODULO, found[2]));
    else
      note($sformatf("replay sent FSN %0d whole, skipped FSN %0d and went on with FSN %0d", fsn, (fsn + 1) % FSN_MODULO, (fsn + 2) % FSN_MODULO));
    device.afc_fsn_forced[0] = -1;
    device.afc_request[0] = 1;
    device.withhold_afc = 0;
    wait_ns(300.0);
  endtask

  // A received NAC is registered while CTRL.tx_enable is 0 and a control frame of the host waits:
  // an AFC for a frame that the device has just sent, or the NAC for a frame that it sent with a bad
  // CRC. When the transmitter is enabled again, the first replayed frame goes ahead of the waiting
  // control frame (Transmit order; Received NAC symbol while a NAC or AFC frame waits).
  task automatic nac_with_control_waiting(input bit host_nac, input int position);
    int mark;
    int fsn;
    int nacs;
    int group;
    real capture;
    string control;
    string first;
    control = host_nac ? "NAC" : "AFC TC0";
    note($sformatf("received NAC at position %0d with CTRL.tx_enable 0 while the block's %s waits", position, control));
    device.withhold_afc = 1;
    fsn = device.receive_fsn[1];
    stim_queue.push_back(make_packet(1, 34, 0, 1'b1));
    wait_frames(1, device.frames_received[1] + 1);
    wait_ns(100.0);

    // the transmitter off, then a frame from the device that the host must answer
    tx_break_allowed = 1;
    reg_write_word(REG_CTRL, 32'h2);
    wait_ns(50.0);
    mark = device.host_log.size();
    nacs = device.host.nacs;
    void'(device.send(rx_packet(0, 2), host_nac ? INJECT_CRC : INJECT_NONE));
    wait_ns(300.0);
    if (host_nac && device.host.nacs == nacs)
      report_error("the reference model raises no NAC for the frame with a bad CRC");

    // the received NAC, registered well before the transmitter returns
    device.nac_group = -1;
    device.force_nac_position = position;
    nac_capture(group, capture);
    wait_ns(100.0);
    if (device.host_log.size() != mark)
      report_error($sformatf("%s sent with CTRL.tx_enable 0", record_text(mark)));
    reg_write_word(REG_CTRL, 32'h3);
    settle_transmit();
    wait_ns(300.0);
    first = record_text(mark);
    if (first != $sformatf("TC1 FSN %0d (replay)", fsn))
      report_error($sformatf("NAC with the %s waiting: %s is first after CTRL.tx_enable returned, expected the TC1 replay",
                             control, first));
    else if (record_text(mark + 1) != control)
      report_error($sformatf("NAC with the %s waiting: %s follows the first replayed frame, expected the %s",
                             control, record_text(mark + 1), control));
    else
      note($sformatf("TC1 FSN %0d replayed first, then the waiting %s", fsn, control));

    device.withhold_afc = 0;
    device.afc_request = '{1, 1};
    wait_quiet(4000.0, "NAC with a control frame waiting");
  endtask

  task automatic test_replay();
    real bound;
    bound = 2.0 * rx_period[0] + 24.0 * core_period + 5.0 * tx_period;
    rx_cports = '{2, 10};
    enable_cport_list();
    device.replays_allowed = 1;
    track_capture = 1;
    burst_open_skewed(0, 2, 5, 1);
    settle_transmit();

    nac_in_last_words();
    tx_reset_mid_frame();
    nac_around_grant(bound);
    afc_requests_after_nac(bound);
    device.afc_request = '{1, 1};
    device.withhold_afc = 0;
    wait_quiet(4000.0, "replay boundaries");
    nac_with_control_waiting(1'b0, 1);
    nac_with_control_waiting(1'b1, 6);
    afc_during_replay();
    replay_hold_case(10);

    device.replays_allowed = 0;
    wait_quiet(4000.0, "replay");
    track_capture = 0;
    check_totals(1'b1, 1'b1, 0);
    // the frame with a bad CRC of the case with a NAC waiting
    expect_counter(CNT_RX_FRAMES_BAD, 1);
    collect_events();
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Test: receive buffer rows at the credit limit

  localparam int FRAME_CAUSE_FULL = 5;

  function automatic int device_credit(int tc);
    return (device.credit_limit[tc] - device.units_sent[tc]) & (CREDIT_MODULO - 1);
  endfunction

  // The device fills its credit exactly with frames of whole units, then sends one more frame
  // each time a segment frees units. The compare stops at one beat of every segment, so that the
  // reader holds its rows while the frames that the freed units allow arrive.
  task automatic row_limit_case(input string name, input int tc, input int length, input int extra,
                                input int pause_beat, input real first_stall_ns, input real stall_ns);
    int nacs;
    int bad_before;
    int bad_after;
    int drops_before;
    int available;
    int lowest;
    int full_frames;
    int rest;
    int frames;
    int stalls;
    longint done_target;
    packet held;
    real stall;
    real start;
    real stall_start;

    note($sformatf("%s: %0d-byte TC%0d frames, compare held at beat %0d", name, length, tc, pause_beat));
    nacs = device.nacs_received;
    read_counter(CNT_RX_FRAMES_BAD, bad_before);
    collect_events();
    drops_before = count_events(EV_CRC_ERROR, FRAME_CAUSE_FULL);
    exp_pause_beat = pause_beat;

    // whole frames, then one frame of the units left over, then one per freed segment
    available = device_credit(tc);
    full_frames = available / units_of(length);
    rest = available - full_frames * units_of(length);
    frames = full_frames + (rest != 0) + extra;
    for (int index = 0; index < full_frames; index++)
      void'(device.send(rx_packet(tc, length)));
    if (rest != 0)
      void'(device.send(rx_packet(tc, rest * CREDIT_BYTES)));
    for (int index = 0; index < extra; index++)
      void'(device.send(rx_packet(tc, length)));
    note($sformatf("%s: %0d units of credit, %0d frames", name, available, frames));

    done_target = exp_done + frames;
    lowest = available;
    stall = first_stall_ns;
    stalls = 0;
    start = $realtime;
    while (exp_done < done_target && $realtime - start < 40000.0) begin

      // wait for the compare to reach the pause beat of the next segment
      while (!(exp_packet != null && exp_beat == pause_beat) && exp_done < done_target && $realtime - start < 40000.0) begin
        @(posedge core_clk);
        if (device_credit(tc) < lowest)
          lowest = device_credit(tc);
      end
      if (exp_done >= done_target || exp_packet == null)
        break;

      // hold it while the device spends the credit that the segment before freed
      held = exp_packet;
      stall_start = $realtime;
      while ($realtime - stall_start < stall) begin
        @(posedge core_clk);
        if (device_credit(tc) < lowest)
          lowest = device_credit(tc);
      end
      stall = stall_ns;
      stalls++;

      // let this segment run to its end, then hold the next one again
      exp_pause_beat = -1;
      while (exp_packet == held && exp_beat <= pause_beat)
        @(posedge core_clk);
      exp_pause_beat = pause_beat;
    end
    exp_pause_beat = -1;
    wait_quiet(8000.0, name, 1'b1);

    read_counter(CNT_RX_FRAMES_BAD, bad_after);
    collect_events();
    if (lowest != 0)
      report_error($sformatf("%s: the device kept %0d units of credit, so the limit was never reached", name, lowest));
    if (stalls == 0)
      report_error($sformatf("%s: the compare never stopped at beat %0d", name, pause_beat));
    if (device.nacs_received != nacs)
      report_error($sformatf("%s: %0d NACs for frames within the credit", name, device.nacs_received - nacs));
    if (bad_after != bad_before)
      report_error($sformatf("%s: RX_FRAMES_BAD rose by %0d for frames within the credit", name, bad_after - bad_before));
    if (count_events(EV_CRC_ERROR, FRAME_CAUSE_FULL) != drops_before)
      report_error($sformatf("%s: %0d frames within the credit dropped as full (cause 5)", name,
                             count_events(EV_CRC_ERROR, FRAME_CAUSE_FULL) - drops_before));
    note($sformatf("%s: %0d segments held, lowest device credit %0d units, %0d NACs, RX_FRAMES_BAD +%0d",
                   name, stalls, lowest, device.nacs_received - nacs, bad_after - bad_before));
  endtask

  task automatic test_buffer_rows();
    rx_cports = '{1, 6};
    enable_cport_list();
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();

    // Maximum frames are 144 symbols, nine whole units, so every row of the buffer is credited.
    // A segment held before its first beat leaves the reader at its earliest row.
    row_limit_case("long stall", 0, 288, 6, 0, 4000.0, 150.0);
    row_limit_case("first beat", 1, 288, 6, 1, 1500.0, 150.0);
    row_limit_case("row boundary", 0, 288, 6, 2, 1500.0, 150.0);
    row_limit_case("mid row", 1, 288, 6, 3, 1500.0, 150.0);
    row_limit_case("one-unit frames", 0, 32, 12, 0, 1500.0, 30.0);
    row_limit_case("two-unit frames", 1, 64, 12, 1, 1500.0, 40.0);

    check_totals(1'b1, 1'b1, 0);
    expect_counter(CNT_RX_FRAMES_BAD, 0);
    expect_counter(CNT_NAC_SENT, 0);
    expect_counter(CNT_RX_DUPLICATES, 0);
    expect_events(EV_CRC_ERROR, -1, 0, 0, "CRC_ERROR");
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Test: two bad frames with results in one cycle

  localparam pair_t SYMBOL_ERROR_PAIR = '{first_k: 1'b1, first: ESC_PA, second_k: 1'b0, second: 8'h02};

  // A run of symbol errors raises a bad result in nearly every core cycle, so core_rst_n asserts
  // while one is being counted. After the release every counter is 0 and the event log is empty,
  // since the reset clears the counters and reception stops without an event or a bad frame
  // (Resets, core_rst_n). Called by the resets test.
  task automatic core_reset_in_symbol_errors(input int delay);
    pair_queue_t pairs;
    string name;
    int bad_before;
    int bad;
    int waited;
    name = $sformatf("core_rst_n %0d core cycles after symbol errors are first counted", delay);
    note(name);
    pause_device();
    read_counter(CNT_RX_FRAMES_BAD, bad_before);
    for (int index = 0; index < 600; index++)
      pairs.push_back(SYMBOL_ERROR_PAIR);
    device.current_frame = null;
    device.current = pairs;
    bad = bad_before;
    waited = 0;
    while (bad == bad_before && waited < 200) begin
      read_counter(CNT_RX_FRAMES_BAD, bad);
      waited++;
    end
    if (bad == bad_before)
      report_error($sformatf("%s: the symbol errors were never counted", name));
    repeat (delay) @(posedge core_clk);
    #0.1;
    if (device.current.size() == 0)
      report_error($sformatf("%s: the run of symbol errors ended before the reset", name));
    pulse_resets(1'b1, 1'b0, 4'h0);
    expect_counter(CNT_RX_FRAMES_BAD, 0);
    for (int index = CNT_RX_FRAMES_GOOD0; index <= CNT_TX_FRAMES1; index++)
      if (index != CNT_RX_FRAMES_BAD)
        expect_counter(index, 0);
    expect_log_empty(name);
    enable_cport_list();
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
  endtask

  function automatic pair_queue_t random_frame(int tc, int fsn, int symbols);
    logic [7:0] payload [$];
    for (int index = 0; index < 2 * symbols; index++)
      payload.push_back(8'(rng.next()));
    return build_data_frame(tc, fsn, payload);
  endfunction

  // put PA symbols on the device's line from position 0 of the next group
  task automatic line_inject(input pair_queue_t pairs);
    int waited;
    pause_device();
    device.current_frame = null;
    device.current = pairs;
    waited = 0;
    while (device.current.size() != 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (device.current.size() != 0)
      report_error("injected symbols never left the device");
    device.pause = 0;
  endtask

  task automatic bad_pair_case(input string name, input pair_queue_t pairs);
    int bad_before;
    int bad_after;
    int nacs;
    int logged;
    nacs = device.nacs_received;
    read_counter(CNT_RX_FRAMES_BAD, bad_before);
    collect_events();
    logged = events.size();
    line_inject(pairs);
    wait_ns(400.0);
    read_counter(CNT_RX_FRAMES_BAD, bad_after);
    collect_events();
    if (bad_after - bad_before != 2)
      report_error($sformatf("%s: RX_FRAMES_BAD rose by %0d for 2 bad frames", name, bad_after - bad_before));
    else
      note($sformatf("%s: RX_FRAMES_BAD rose by 2", name));
    if (device.nacs_received - nacs != 1)
      report_error($sformatf("%s: %0d NACs for one error episode, expected 1", name, device.nacs_received - nacs));
    note($sformatf("%s: %0d events logged", name, events.size() - logged));

    // an accepted frame of each class ends the episode
    void'(device.send(rx_packet(0, 40)));
    void'(device.send(rx_packet(1, 40)));
    wait_quiet(4000.0, name, 1'b1);
  endtask

  task automatic test_bad_same_cycle();
    pair_queue_t pairs;
    rx_cports = '{3};
    enable_cport_list();
    set_profile(1'b0, 0, 1'b0);
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    for (int index = 0; index < 4; index++)
      void'(device.send(rx_packet(index % 2, 60)));
    wait_quiet(4000.0, "warm-up", 1'b1);

    // control: the CRC symbol at an odd position, the symbol error in the next core word
    note("CRC error, symbol error in the next core word");
    pairs = random_frame(0, device.next_fsn[0], 6);
    pairs[pairs.size() - 1] = data_pair(pair_value(pairs[pairs.size() - 1]) ^ 16'h0100);
    pairs.push_front(FILLER_PAIR);
    pairs.push_back(SYMBOL_ERROR_PAIR);
    bad_pair_case("CRC error and symbol error one cycle apart", pairs);

    // the CRC symbol at PA position 8, the symbol error beside it at 9
    note("CRC error, symbol error in the same core word");
    pairs = random_frame(0, device.next_fsn[0], 6);
    pairs[pairs.size() - 1] = data_pair(pair_value(pairs[pairs.size() - 1]) ^ 16'h0100);
    pairs.push_back(SYMBOL_ERROR_PAIR);
    bad_pair_case("CRC error and symbol error in one cycle", pairs);

    // a good TC1 frame five FSNs ahead, the symbol error beside its CRC symbol
    note("out-of-sequence TC1 frame, symbol error in the same core word");
    pairs = random_frame(1, (device.next_fsn[1] + 5) % FSN_MODULO, 6);
    pairs.push_back(SYMBOL_ERROR_PAIR);
    bad_pair_case("out-of-sequence frame and symbol error in one cycle", pairs);

    // a SOF at PA position 4 cuts a TC0 frame, and a symbol error at 5 cuts the new one
    note("frame cut by a SOF, new frame cut by a symbol error in the same core word");
    pairs = random_frame(0, device.next_fsn[0], 3);
    while (pairs.size() > 4)
      void'(pairs.pop_back());
    pairs.push_back(control_pair(dl_code(TYPE_SOF, 5'd0)));
    pairs.push_back(SYMBOL_ERROR_PAIR);
    bad_pair_case("two cut frames in one cycle", pairs);

    wait_quiet(4000.0, "bad frames in one cycle");
    check_totals(1'b1, 1'b1, 0);
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Test: transmit reset during a replayed frame

  task automatic replay_hold_case(input int delay);
    int fsn [2];
    int frames [2];
    int copies [2];
    int sofs;
    int mark;
    int cut;
    int others;
    note($sformatf("tx_rst_n %0d core cycles after the replayed TC1 frame reaches the lanes", delay));
    wait_idle_lanes();
    device.withhold_afc = 1;
    for (int tc = 0; tc < 2; tc++) begin
      fsn[tc] = device.receive_fsn[tc];
      frames[tc] = device.frames_received[tc];
    end
    stim_queue.push_back(make_packet(1, 288, 0, 1'b1));
    stim_queue.push_back(make_packet(0, 288, 0, 1'b1));
    wait_frames(1, frames[1] + 1);
    wait_frames(0, frames[0] + 1);
    wait_idle_lanes();

    // a NAC starts the replay of both frames, TC1 first
    sofs = device.sofs_seen;
    device.nac_group = -1;
    device.force_nac_position = 0;
    wait_sofs(sofs + 1);
    if (device.sofs_seen == sofs)
      report_error("the replayed TC1 frame never reached the lanes");
    repeat (delay)
      @(posedge core_clk);
    if (device.parser.state == 0)
      report_error($sformatf("the replayed TC1 frame had left the lanes before tx_rst_n (delay %0d)", delay));
    cut = tx_cut_frames;
    pulse_resets(1'b0, 1'b1, 4'h0);
    mark = device.host_log.size();
    settle_transmit();
    wait_ns(1200.0);

    // the release replays both frames whole, TC1 first, and nothing else
    copies = '{0, 0};
    others = 0;
    for (int index = mark; index < device.host_log.size(); index++) begin
      if (device.host_log[index].kind != FRAME_DATA)
        continue;
      if (device.host_log[index].replayed && device.host_log[index].fsn == fsn[device.host_log[index].tc])
        copies[device.host_log[index].tc]++;
      else
        others++;
    end
    if (tx_cut_frames != cut + 1)
      report_error($sformatf("%0d frames cut on the lanes by tx_rst_n, expected the replayed one", tx_cut_frames - cut));
    if (copies[1] != 1 || copies[0] != 1 || others != 0)
      report_error($sformatf("after tx_rst_n: TC1 FSN %0d sent %0d times, TC0 FSN %0d %0d times, %0d other data frames",
                             fsn[1], copies[1], fsn[0], copies[0], others));
    else if (record_text(first_data_after(mark)) != $sformatf("TC1 FSN %0d (replay)", fsn[1]))
      report_error($sformatf("first frame after tx_rst_n is %s", record_text(first_data_after(mark))));
    else
      note($sformatf("replay after tx_rst_n: TC1 FSN %0d and TC0 FSN %0d whole, once each", fsn[1], fsn[0]));

    // acknowledge both frames
    device.withhold_afc = 0;
    device.afc_request = '{1, 1};
    wait_quiet(4000.0, "replay hold");
  endtask

  task automatic test_replay_hold();
    rx_cports = '{2};
    enable_cport_list();
    device.replays_allowed = 1;
    burst_open_skewed(0, 2, 5, 1);
    settle_transmit();
    for (int delay = 0; delay <= 30; delay += 10)
      replay_hold_case(delay);
    device.replays_allowed = 0;
    wait_quiet(4000.0, "replay hold");
    check_totals(1'b1, 1'b1, 0);
    expect_counter(CNT_RX_FRAMES_BAD, 0);
    collect_events();
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
  endtask

  // ---------------------------------------------------------------------------
  // Test: lane skew at and beyond the deskew budget

  int skew_flushes = 0;
  real skew_lowest_rate = 0.0;
  real skew_widest = 0.0;

  // One burst with the given lane latest. It must either arrive whole, every group counted in
  // RX_SYMBOLS, or be given up by the marker timeout with nothing passed on.
  task automatic skew_burst(input int late, input int symbols, input string state_name, output bit flushed);
    int skew [LANES];
    int offset [LANES];
    int flushes_before;
    int flushes_after;
    int groups_start;
    longint symbols_start;
    longint symbols_end;
    longint window_start;
    longint window_end;
    real time_start;
    real time_end;
    real rate;

    skew[late] = symbols;
    skew[(late + 1) % LANES] = 0;
    skew[(late + 2) % LANES] = symbols / 2 - 1;
    skew[(late + 3) % LANES] = symbols - 3;
    offset = '{-1, -1, -1, -1};
    read_counter(CNT_FLUSHES, flushes_before);
    read_wide(REG_RX_SYMBOLS_LOW, symbols_start, time_start);
    groups_start = groups_made;
    burst_open(skew, offset);
    if (burst_late_lane != late || burst_spread < symbols - 0.01 || burst_spread > symbols + 0.01)
      report_error($sformatf("burst opened with lane %0d latest by %0.2f symbols, wanted lane %0d by %0d",
                             burst_late_lane, burst_spread, late, symbols));
    if (burst_spread > skew_widest)
      skew_widest = burst_spread;
    wait_ns(600.0);
    read_counter(CNT_FLUSHES, flushes_after);

    // measure a window inside the burst
    rate = 0.0;
    if (flushes_after == flushes_before) begin
      read_wide(REG_RX_SYMBOLS_LOW, window_start, time_start);
      wait_ns(1500.0);
      read_wide(REG_RX_SYMBOLS_LOW, window_end, time_end);
      rate = real'(window_end - window_start) / ((time_end - time_start) / 1000.0);
      if (skew_lowest_rate == 0.0 || rate < skew_lowest_rate)
        skew_lowest_rate = rate;
    end
    burst_close(6);
    wait_ns(100.0);
    read_counter(CNT_FLUSHES, flushes_after);
    read_wide(REG_RX_SYMBOLS_LOW, symbols_end, time_end);

    flushed = flushes_after != flushes_before;
    if (!flushed) begin
      if (symbols_end - symbols_start != 16 * (burst_end - groups_start))
        report_error($sformatf("lane %0d latest by %0.2f symbols: RX_SYMBOLS rose by %0d, the burst carried %0d",
                               late, burst_spread, symbols_end - symbols_start, 16 * (burst_end - groups_start)));
      else
        note($sformatf("lane %0d latest by %0.2f symbols, %s: absorbed, %0d groups counted, %0.1f Msymbols/s",
                       late, burst_spread, state_name, burst_end - groups_start, rate));
    end else begin
      skew_flushes += flushes_after - flushes_before;
      if (symbols <= 8)
        report_error($sformatf("lane %0d latest by %0.2f symbols: %0d flushes within the deskew budget",
                               late, burst_spread, flushes_after - flushes_before));
      if (symbols_end != symbols_start)
        report_error($sformatf("lane %0d latest by %0.2f symbols: flushed, but %0d symbols passed deskew",
                               late, burst_spread, symbols_end - symbols_start));
      note($sformatf("lane %0d latest by %0.2f symbols, %s: flushed, nothing passed on", late, burst_spread, state_name));
    end
  endtask

  task automatic test_lane_skew();
    int symbols;
    int flushes;
    int total_flushes;
    bit flushed;
    if (!$value$plusargs("skew=%d", symbols))
      symbols = 8;
    skew_limit = symbols;
    rx_cports = '{0, 3, 7, 9};
    // A flushed burst loses the device's AFCs, so the design's replay timer may resend its frames.
    if (symbols <= 8)
      set_profile(1'b1, 0, 1'b0);
    else
      set_profile(1'b0, 2400, 1'b1);
    rx_feed_length = 288;
    tx_feed_length = 288;
    total_flushes = 0;
    note($sformatf("lane skew: %0d symbols, each lane in turn latest", symbols));

    // each lane latest, first from SEARCH after a core reset, then in the burst that follows
    for (int late = 0; late < LANES; late++) begin
      if (late != 0)
        pulse_resets(1'b1, 1'b0, 4'h0);
      enable_cport_list();
      settle_transmit();
      skew_flushes = 0;
      rx_feed = 1;
      tx_feed = 1;
      skew_burst(late, symbols, "first burst after reset", flushed);
      skew_burst(late, symbols, flushed ? "first burst after the flush" : "burst after a burst", flushed);

      // a burst well within the budget brings back what a flush lost
      stop_traffic();
      burst_open_skewed(0, 2, 5, 1);
      wait_quiet(12000.0, "lane skew", 1'b1);
      check_totals(1'b1, symbols <= 8, skew_flushes);
      collect_events();
      flushes = count_events(EV_FLUSH);
      total_flushes += flushes;
      expect_events(EV_FLUSH, CAUSE_TIMEOUT, flushes, flushes, "FLUSH, all of them marker timeouts,");
      expect_events(EV_CRC_ERROR, -1, 0, 0, "CRC_ERROR");
      expect_events(EV_SYMBOL_ERROR, -1, 0, 0, "SYMBOL_ERROR");
      if (symbols <= 8) begin
        expect_counter(CNT_RX_FRAMES_BAD, 0);
        expect_counter(CNT_NAC_SENT, 0);
      end
      burst_close(6);
    end
    $display("FIGURE skew%0d_spread_symbols %0.2f", symbols, skew_widest);
    $display("FIGURE skew%0d_flushes %0d", symbols, total_flushes);
    if (skew_lowest_rate > 0.0)
      $display("FIGURE skew%0d_rx_mbyte_s %0.1f", symbols, skew_lowest_rate);
  endtask

  // ---------------------------------------------------------------------------
  // Test: a new burst met in lockstep reading, its late lane beyond the marker timeout

  // Up to 19 symbols the early lane holds at most 7 of its 8 words, by the deskew budget's
  // three entries of delay. From 36 symbols on it has written 9 words before the late marker
  // word exists, so the buffer must fill first.
  localparam int ALIGNED_ABSORBED_LIMIT = 19;
  localparam int ALIGNED_FULL_LIMIT = 36;

  task automatic aligned_late_burst(input int late, input int symbols);
    logic [31:0] status;
    int first;
    int bad_before;
    int bad_after;
    int flush_causes [$];
    bit flushed;
    string name;

    // enter lockstep reading with a burst inside the budget
    skew_burst(late, 8, "burst from SEARCH", flushed);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      report_error($sformatf("STATUS is 0x%08h after a burst inside the deskew budget, deskew not locked", status));

    name = $sformatf("lane %0d %0d symbols late in lockstep reading", late, symbols);
    collect_events();
    first = events.size();
    read_counter(CNT_RX_FRAMES_BAD, bad_before);
    skew_burst(late, symbols, "new burst in lockstep reading", flushed);
    read_counter(CNT_RX_FRAMES_BAD, bad_after);
    collect_events();
    for (int index = first; index < events.size(); index++)
      if (events[index].code == EV_FLUSH)
        flush_causes.push_back(events[index].data);

    // no marker timeout in lockstep reading: only a full buffer ends the wait
    if (!flushed) begin
      if (symbols >= ALIGNED_FULL_LIMIT)
        report_error($sformatf("%s: taken whole, but the early lane must have filled its buffer", name));
      if (flush_causes.size() != 0)
        report_error($sformatf("%s: taken whole, yet %0d FLUSH events logged", name, flush_causes.size()));
      else
        note($sformatf("%s: new burst taken whole, no FLUSH", name));
    end else begin
      if (symbols <= ALIGNED_ABSORBED_LIMIT)
        report_error($sformatf("%s: flushed, but the early lane holds at most 7 words", name));
      if (flush_causes.size() == 0 || flush_causes[0] != CAUSE_FULL)
        report_error($sformatf("%s: first FLUSH has cause %0d, expected %0d (buffer full)", name,
                               flush_causes.size() ? flush_causes[0] : -1, CAUSE_FULL));
      else if (flush_causes.size() > 2 || (flush_causes.size() == 2 && flush_causes[1] != CAUSE_TIMEOUT))
        report_error($sformatf("%s: %0d FLUSH events, causes %p, expected buffer full and at most one marker timeout",
                               name, flush_causes.size(), flush_causes));
      else
        note($sformatf("%s: flushed as full, FLUSH causes %p", name, flush_causes));
      if (bad_after != bad_before)
        report_error($sformatf("%s: RX_FRAMES_BAD rose by %0d with no frame open at the flush", name, bad_after - bad_before));
    end
  endtask

  task automatic test_aligned_late();
    int flushes;
    skew_limit = 40;
    rx_cports = '{0, 3, 7, 9};
    enable_cport_list();
    set_profile(1'b0, 2400, 1'b1);
    rx_feed_length = 288;
    tx_feed_length = 288;
    rx_feed = 1;
    tx_feed = 1;
    settle_transmit();
    skew_flushes = 0;

    aligned_late_burst(2, 19);
    aligned_late_burst(0, 28);
    aligned_late_burst(3, 40);

    // a burst well within the budget brings back what a flush lost
    stop_traffic();
    burst_open_skewed(0, 2, 5, 1);
    wait_quiet(12000.0, "aligned late", 1'b1);
    check_totals(1'b1, 1'b0, skew_flushes);
    collect_events();
    flushes = count_events(EV_FLUSH);
    expect_events(EV_FLUSH, CAUSE_FULL, 1, flushes, "FLUSH (buffer full)");
    expect_events(EV_FLUSH, CAUSE_MISALIGNED, 0, 0, "FLUSH (markers misaligned)");
    expect_events(EV_CRC_ERROR, -1, 0, 0, "CRC_ERROR");
    expect_events(EV_SYMBOL_ERROR, -1, 0, 0, "SYMBOL_ERROR");
    burst_close(6);
  endtask

  // ---------------------------------------------------------------------------
  // Test: lane resets that meet a cut frame in the event log

  localparam int FRAME_CAUSE_CUT = 4;

  task automatic read_event_lost(output int value);
    logic [31:0] data;
    reg_read(REG_EVENT_LOST, data);
    value = data[15:0];
  endtask

  // Lane 0 is reset in the middle of a lone maximum frame and lanes 1 to 3 a set number of core
  // cycles later, while the flush is still under way. For some delays the cut frame's CRC_ERROR
  // falls among their LANE_RESET events, so the log has to keep the two sources apart.
  task automatic staggered_lane_reset(input int delay, output bit met);
    string name;
    int first;
    int lost_before;
    int lost_after;
    int nacs;
    int flushes;
    int cuts;
    int nac_events;
    int lane_resets;
    int last_lane;
    log_entry_t entry;

    name = $sformatf("lanes 1 to 3 reset %0d core cycles after lane 0", delay);
    note(name);
    met = 0;
    collect_events();
    first = events.size();
    read_event_lost(lost_before);
    nacs = device.nacs_received;

    // cut the frame with its last 40 pairs still to come
    void'(device.send(rx_packet(delay % 2, MAX_PAYLOAD_BYTES)));
    while (!(device.current_frame != null && device.current.size() < 40))
      @(posedge core_clk);
    #0.1;
    rx_rst_n[0] = 1'b0;
    fork
      hold_rx_reset(0);
      begin
        count_edges_core(delay);
        if (delay != 0)
          #0.1;
        rx_rst_n[1] = 1'b0;
        rx_rst_n[2] = 1'b0;
        rx_rst_n[3] = 1'b0;
        fork
          hold_rx_reset(1);
          hold_rx_reset(2);
          hold_rx_reset(3);
        join
      end
    join

    // restart the burst and let the device replay the cut frame
    wait_ns(150.0);
    burst_close(8);
    burst_open_skewed(0, 3, 8, 5);
    wait_quiet(8000.0, name, 1'b1);
    if (device.nacs_received - nacs != 1)
      report_error($sformatf("%s: the design sent %0d NACs, expected 1", name, device.nacs_received - nacs));

    // tally the entries of the episode
    collect_events();
    read_event_lost(lost_after);
    flushes = 0;
    cuts = 0;
    nac_events = 0;
    lane_resets = 0;
    last_lane = -1;
    for (int index = first; index < events.size(); index++) begin
      entry = events[index];
      if (entry.code == EV_FLUSH && entry.data == CAUSE_LANE_RESET)
        flushes++;
      else if (entry.code == EV_LANE_RESET && entry.data < LANES && int'(entry.data) > last_lane) begin
        lane_resets++;
        last_lane = entry.data;
      end else if (entry.code == EV_CRC_ERROR && entry.data == FRAME_CAUSE_CUT) begin
        cuts++;
        if (index > first && events[index - 1].code == EV_LANE_RESET && events[index - 1].stamp == entry.stamp)
          met = 1;
      end else if (entry.code == EV_NAC_SENT && entry.data == 0)
        nac_events++;
      else
        report_error($sformatf("%s: event %0d (code 0x%02h data 0x%04h stamp %0d) does not belong to the episode",
                               name, index, entry.code, entry.data, entry.stamp));
    end
    if (flushes != 1 || cuts != 1 || nac_events != 1)
      report_error($sformatf("%s: %0d FLUSH (lane reset), %0d CRC_ERROR (cause 4) and %0d NAC_SENT events, expected one of each",
                             name, flushes, cuts, nac_events));
    if (lane_resets + lost_after - lost_before != LANES)
      report_error($sformatf("%s: %0d LANE_RESET events logged and %0d lost, expected %0d in all",
                             name, lane_resets, lost_after - lost_before, LANES));
    else if (met)
      note($sformatf("%s: %0d LANE_RESET events logged, %0d lost, CRC_ERROR in the cycle of a LANE_RESET",
                     name, lane_resets, lost_after - lost_before));
    else
      note($sformatf("%s: %0d LANE_RESET events logged, %0d lost", name, lane_resets, lost_after - lost_before));
  endtask

  task automatic test_log_order();
    int meetings;
    bit met;
    rx_cports = '{4, 9};
    enable_cport_list();
    set_profile(1'b0, 2400, 1'b0);
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    wait_ns(300.0);

    // The cut frame's CRC_ERROR comes a few cycles after the FLUSH, so the delays span it.
    meetings = 0;
    for (int delay = 0; delay < 10; delay++) begin
      staggered_lane_reset(delay, met);
      meetings += met;
    end
    if (meetings == 0)
      report_error("no CRC_ERROR fell in the cycle of a LANE_RESET, so the run did not test what it is for");

    stop_traffic();
    wait_quiet(8000.0, "log order");
    check_totals(1'b1, 1'b0, 10);
  endtask

  // ---------------------------------------------------------------------------
  // Test: compare event waiting in the log at a core reset

  localparam int LOG_CPORT = 5;

  longint core_release_cycle = 0;

  always @(posedge core_rst_n)
    core_release_cycle = core_cycles;

  // The expected segment is held back until its frame is in the receive buffer, so its MISMATCH
  // follows the segment's last beat by a fixed number of core cycles.
  task automatic held_mismatch(input int tc, output longint last_beat_cycle);
    packet frame_item;
    packet expected;
    longint done_before;
    int good_before;
    int good_after;
    int waited;
    frame_item = make_packet(tc, 64, LOG_CPORT, 1'b1);
    expected = frame_item.copy();
    expected.data[20] = expected.data[20] ^ 8'h01;
    read_counter(CNT_RX_FRAMES_GOOD0 + tc, good_before);
    exp_hold = 1;
    queue_expected(expected);
    cport_mismatches[LOG_CPORT]++;
    mismatches_expected++;
    void'(device.send(frame_item, INJECT_NONE, ALTER_NONE, 1'b1));

    // wait for the frame to be accepted
    good_after = good_before;
    waited = 0;
    while (good_after == good_before && waited < 100) begin
      wait_ns(20.0);
      read_counter(CNT_RX_FRAMES_GOOD0 + tc, good_after);
      waited++;
    end
    if (good_after == good_before)
      report_error("the frame for the held segment was not accepted");

    // release the segment and note the cycle of its last beat
    done_before = exp_done;
    exp_hold = 0;
    waited = 0;
    while (exp_done == done_before && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (exp_done == done_before)
      report_error("the held segment was not taken");
    last_beat_cycle = core_cycles;
  endtask

  task automatic expect_log_empty(input string name);
    expect_register(REG_EVENT_WRITE, 32'h0, $sformatf("EVENT_WRITE after %s", name));
    expect_register(REG_EVENT_LOST, 32'h0, $sformatf("EVENT_LOST after %s", name));
    for (int index = 0; index < 2; index++) begin
      expect_register(REG_EVENT_LOG + 16'(8 * index), 32'h0, $sformatf("EVENT_LOG_LOW[%0d] after %s", index, name));
      expect_register(REG_EVENT_LOG + 16'(8 * index + 4), 32'h0, $sformatf("EVENT_LOG_HIGH[%0d] after %s", index, name));
    end
  endtask

  // The first event after a reset goes to entry 0. Returns the cycles from the segment's last
  // beat to the cycle that the MISMATCH is stamped with.
  task automatic first_event(input int tc, output int latency);
    longint last_beat;
    log_entry_t entry;
    held_mismatch(tc, last_beat);
    wait_quiet(4000.0, "segment after reset", 1'b1);
    collect_events();
    expect_register(REG_EVENT_LOST, 32'h0, "EVENT_LOST");
    latency = -1;
    if (events.size() != 1) begin
      report_error($sformatf("%0d events logged since the reset, expected one MISMATCH", events.size()));
      return;
    end
    entry = events[0];
    if (entry.code != EV_MISMATCH || entry.data != LOG_CPORT)
      report_error($sformatf("entry 0 holds code 0x%02h data 0x%04h, expected MISMATCH of CPort %0d",
                             entry.code, entry.data, LOG_CPORT));
    latency = int'(core_release_cycle + longint'(entry.stamp) - last_beat);
    note($sformatf("MISMATCH in entry 0, stamped %0d cycles after the segment's last beat", latency));
  endtask

  // For one delay of the sweep the MISMATCH still waits in the log when the reset asserts, and
  // nothing of it may be seen after the reset.
  task automatic reset_with_event_waiting(input int delay);
    string name;
    longint last_beat;
    name = $sformatf("core_rst_n %0d cycles after the last beat of a differing segment", delay);
    note(name);
    held_mismatch(delay % 2, last_beat);
    repeat (delay) @(posedge core_clk);
    #0.1;
    pulse_resets(1'b1, 1'b0, 4'h0);
    enable_cport_list();
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    expect_log_empty(name);
  endtask

  task automatic test_log_reset();
    int latency;
    int centre;
    rx_cports = '{LOG_CPORT};
    enable_cport_list();
    set_profile(1'b0, 2400, 1'b0);
    burst_open_skewed(0, 3, 8, 5);
    settle_transmit();
    expect_log_empty("power-on");

    // sweep the reset over the cycles around the MISMATCH
    first_event(0, centre);
    if (centre < 4)
      centre = 4;
    for (int delay = centre - 4; delay <= centre + 4; delay++) begin
      reset_with_event_waiting(delay);
      first_event(delay % 2, latency);
      if (latency >= 0 && latency != centre)
        report_error($sformatf("MISMATCH stamped %0d cycles after the last beat, %0d in the first episode", latency, centre));
    end

    stop_traffic();
    wait_quiet(8000.0, "log reset");
    check_totals(1'b1, 1'b1, 0);
  endtask

  // ---------------------------------------------------------------------------

  initial begin : main
    real factor;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8333;

    // The skew runs put every lane on one frequency with its symbol slots in step with the others,
    // so that a spread of whole symbols is exact and does not drift during the run.
    if (test_name == "lane_skew" || test_name == "aligned_late")
      for (int lane = 0; lane < LANES; lane++) begin
        rx_ppm[lane] = 120.0;
        rx_phase[lane] = 0.10 + lane * NOMINAL_LINE_PERIOD / 4.0 / (1.0 + rx_ppm[lane] * 1.0e-6);
      end
    for (int lane = 0; lane < LANES; lane++)
      rx_period[lane] = NOMINAL_LINE_PERIOD / (1.0 + rx_ppm[lane] * 1.0e-6);
    tx_period = NOMINAL_LINE_PERIOD / (1.0 + tx_ppm * 1.0e-6);
    rng = new(seed);
    device = new();
    device.trace = $test$plusargs("trace");
    clear_cport_model();
    case (test_name)
      "workload": watchdog_ns = 40000.0;
      "nac_latency": watchdog_ns = 40000.0;
      "resets": watchdog_ns = 100000.0;
      default: watchdog_ns = 60000.0;
    endcase
    $display("shumen_ule_tb: test %s, seed %0d, core_clk %0.4f ns", test_name, seed, core_period);
    settings_ready = 1;

    power_on();
    case (test_name)
      "workload": test_workload();
      "nac_latency": test_nac_latency();
      "link_errors": test_link_errors();
      "lane_faults": test_lane_faults();
      "resets": test_resets();
      "reset_crossing": test_reset_crossing();
      "cport_merge": test_cport_merge();
      "stall": test_stall();
      "lost_ack": test_lost_ack();
      "credit": test_credit();
      "replay": test_replay();
      "buffer_rows": test_buffer_rows();
      "bad_same_cycle": test_bad_same_cycle();
      "replay_hold": test_replay_hold();
      "lane_skew": test_lane_skew();
      "log_order": test_log_order();
      "log_reset": test_log_reset();
      "aligned_late": test_aligned_late();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
