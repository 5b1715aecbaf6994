// Timer expiry engine

module tmr_top
  import tmr_pkg::*;
(
  // Core clock, reset and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Test access port
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,

  // NIC time
  input  logic                   time_clk,
  input  logic                   time_rst_n,
  input  logic [TIME_BITS-1:0]   time_gray,

  // Command lanes
  input  logic                   cmd0_valid,
  output logic                   cmd0_ready,
  input  logic [CMD_BITS-1:0]    cmd0_data,
  input  logic                   cmd1_valid,
  output logic                   cmd1_ready,
  input  logic [CMD_BITS-1:0]    cmd1_data,

  // Acknowledge lanes
  output logic                   ack0_valid,
  input  logic                   ack0_ready,
  output logic [ACK_BITS-1:0]    ack0_data,
  output logic                   ack1_valid,
  input  logic                   ack1_ready,
  output logic [ACK_BITS-1:0]    ack1_data,

  // Expiry lanes
  output logic                   exp0_valid,
  input  logic                   exp0_ready,
  output logic [EXP_BITS-1:0]    exp0_data,
  output logic                   exp1_valid,
  input  logic                   exp1_ready,
  output logic [EXP_BITS-1:0]    exp1_data
);

  localparam int TENANTS = SLICE_TENANTS;

  // Core reset and BIST control
  logic                                  rst_sync_n;
  logic                                  host_rst_sync_n;
  logic                                  expiry_rst_sync_n;
  logic                                  tap_bist_en;
  logic                                  tap_bist_run;
  logic                                  bist_en_sync;
  logic                                  bist_run_sync;
  logic                                  bist_run_seen;
  logic                                  bist_run_last;
  logic                                  bist_en;
  logic                                  bist_start;
  logic [SLICES:0]                       bist_done;
  logic [SLICES:0]                       bist_fail;
  logic [SLICES:0]                       unit_done;
  logic [SLICES:0]                       unit_done_seen;
  logic [SLICES:0]                       unit_done_held;

  // Lane handshakes ahead of the reset gate
  logic [1:0]                            cmd_ready;
  logic [1:0]                            ack_valid;
  logic [1:0]                            exp_valid;

  // Top memory BIST bus
  logic                                  mbist_we;
  logic                                  mbist_re;
  logic [7:0]                            mbist_addr;
  logic                                  mbist_data;
  logic                                  mbist_expect;
  logic                                  mbist_check;
  logic [2:0]                            mbist_error;
  logic                                  mbist_done;
  logic                                  mbist_fail;

  // Slice outputs
  logic [SLICES-1:0][SLICE_CHAINS-1:0]   slice_scan_unused;
  logic [SLICES-1:0]                     slice_armed_unused;
  logic [SLICES-1:0]                     slice_awake;
  logic [SLICES-1:0]                     slice_lag;
  logic [SLICES-1:0]                     slice_cmd_credit;
  logic [SLICES-1:0]                     slice_rsp_valid;
  logic [SLICES-1:0]                     slice_rsp_lane;
  logic [SLICES-1:0][TAG_BITS-1:0]       slice_rsp_tag;
  logic [SLICES-1:0][3:0]                slice_rsp_status;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_rsp_entry;
  logic [SLICES-1:0]                     slice_exp_valid;
  logic [SLICES-1:0][LOCAL_BITS-1:0]     slice_exp_tenant;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_exp_entry;
  logic [SLICES-1:0][FLOW_BITS-1:0]      slice_exp_flow;
  logic [SLICES-1:0][COOKIE_BITS-1:0]    slice_exp_cookie;
  logic [SLICES-1:0][6:0]                slice_exp_due;
  logic [SLICES-1:0][VT_BITS-1:0]        slice_exp_vt;
  logic [SLICES-1:0]                     slice_bist_done;
  logic [SLICES-1:0]                     slice_bist_fail;

  // Slice outputs captured on the top side
  logic [SLICES-1:0]                     awake;
  logic [SLICES-1:0]                     lag;
  logic                                  lag_any;
  logic [SLICES-1:0]                     cmd_credit;
  logic [SLICES-1:0]                     rsp_valid;
  logic [SLICES-1:0]                     rsp_lane;
  logic [SLICES-1:0][TAG_BITS-1:0]       rsp_tag;
  logic [SLICES-1:0][ACK_BITS-1:0]       rsp_data;
  logic [SLICES-1:0]                     cand_valid;
  logic [SLICES-1:0][LOCAL_BITS-1:0]     cand_tenant;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     cand_entry;
  logic [SLICES-1:0][FLOW_BITS-1:0]      cand_flow;
  logic [SLICES-1:0][COOKIE_BITS-1:0]    cand_cookie;
  logic [SLICES-1:0][6:0]                cand_due;
  logic [SLICES-1:0][VT_BITS-1:0]        cand_vt;

  // Slice inputs driven from top registers
  logic [SLICES-1:0]                     wake;
  logic [SLICES-1:0]                     ins_valid;
  logic [SLICES-1:0]                     can_valid;
  logic [SLICES-1:0]                     cfg_valid;
  logic [SLICES-1:0][LOCAL_BITS-1:0]     cmd_tenant;
  logic [SLICES-1:0][COOKIE_BITS-1:0]    cmd_cookie;
  logic [SLICES-1:0]                     cmd_lane;
  logic [SLICES-1:0][TAG_BITS-1:0]       cmd_tag;
  logic [SLICES-1:0][DELAY_BITS-1:0]     cmd_delay;
  logic [SLICES-1:0][FLOW_BITS-1:0]      cmd_flow;
  logic [SLICES-1:0][1:0]                cmd_sel;
  logic [SLICES-1:0]                     exp_credit;
  logic [TICK_BITS-1:0]                  slice_tick_count;
  logic [TICK_BITS-1:0]                  slice_tick_owed;
  logic [VT_BITS-1:0]                    slice_vt_system;

  // Top units
  logic [TICK_BITS-1:0]                  tick_count;
  logic [TICK_BITS-1:0]                  tick_owed;
  logic [VT_BITS-1:0]                    vt_system;
  logic [TICK_LENGTH_BITS-1:0]           tick_length;
  logic [SLICES-1:0]                     cand_credit;
  logic [1:0]                            lane_valid;
  logic [1:0][EXP_BITS-1:0]              lane_data;
  logic [1:0]                            lane_room;

  logic [1:0]                            alloc;
  logic [1:0][TAG_BITS-1:0]              alloc_tag;
  logic [1:0]                            room;
  logic [1:0]                            local_valid;
  logic [1:0][TAG_BITS-1:0]              local_tag;
  logic [1:0][ACK_BITS-1:0]              local_data;

  logic                                  config_ready;
  logic                                  creq_valid;
  logic                                  creq_ready;
  logic                                  creq_lane;
  logic [TAG_BITS-1:0]                   creq_tag;
  logic                                  creq_write;
  logic [1:0]                            creq_register;
  logic [TENANT_BITS-1:0]                creq_tenant;
  logic [1:0]                            creq_slice;
  logic [LOCAL_BITS-1:0]                 creq_local;
  logic [TICK_LENGTH_BITS-1:0]           creq_data;
  logic                                  scfg_valid;
  logic [1:0]                            scfg_slice;
  logic [LOCAL_BITS-1:0]                 scfg_tenant;
  logic [1:0]                            scfg_sel;
  logic [STRIDE_BITS-1:0]                scfg_data;
  logic                                  scfg_taken;
  logic                                  cfg_ack_valid;
  logic                                  cfg_ack_lane;
  logic [TAG_BITS-1:0]                   cfg_ack_tag;
  logic [ACK_BITS-1:0]                   cfg_ack_data;

  // Synchronize the core reset
  tmr_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  // Gate the lane handshakes with resets of their own
  // The registers behind them clear only on the next clk edge, so without the gates a transfer could
  // complete at the first edge of rst_n. Each synchronizer asserts at once and drives only the gates of
  // the lanes on its side of the band (command and acknowledge west, expiry east), which keeps the
  // core's large reset net and any cross-die wire off the lane output paths.
  tmr_reset_sync u_host_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (host_rst_sync_n)
  );

  tmr_reset_sync u_expiry_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (expiry_rst_sync_n)
  );

  assign cmd0_ready = cmd_ready[0] & host_rst_sync_n;
  assign cmd1_ready = cmd_ready[1] & host_rst_sync_n;
  assign ack0_valid = ack_valid[0] & host_rst_sync_n;
  assign ack1_valid = ack_valid[1] & host_rst_sync_n;
  assign exp0_valid = exp_valid[0] & expiry_rst_sync_n;
  assign exp1_valid = exp_valid[1] & expiry_rst_sync_n;

  // Test access port
  tmr_tap u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .test_mode (test_mode),
    .tdo       (tdo),
    .bist_en   (tap_bist_en),
    .bist_run  (tap_bist_run),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // Bring the BIST controls into clk and turn each toggle of the run bit into one start pulse
  tmr_sync #(
    .WIDTH (2)
  ) u_bist_sync (
    .clk      (clk),
    .async_in ({tap_bist_run, tap_bist_en}),
    .sync_out ({bist_run_sync, bist_en_sync})
  );

  // Follow the run bit during reset, so a toggle left from before the reset starts nothing
  // The run bit takes one stage more than the select, so a start written together with the
  // select still finds it set after the synchronizer's skew of one cycle.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bist_en <= 1'b0;
      bist_start <= 1'b0;
      bist_run_seen <= bist_run_sync;
      bist_run_last <= bist_run_sync;
    end else begin
      bist_en <= bist_en_sync;
      bist_start <= bist_run_seen ^ bist_run_last;
      bist_run_seen <= bist_run_sync;
      bist_run_last <= bist_run_seen;
    end
  end

  // Register the five engines' results for the TAP
  // An engine sets done and its last fail together, and the TAP synchronizes each bit on its own within
  // the 833 ps crossing bound. Done therefore waits two cycles more than fail, so that every fail bit is
  // settled at the TAP before its done bit can arrive there.
  assign unit_done = {mbist_done, slice_bist_done};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      unit_done_seen <= '0;
      unit_done_held <= '0;
      bist_done <= '0;
      bist_fail <= '0;
    end else begin
      unit_done_seen <= unit_done;
      unit_done_held <= unit_done_seen & unit_done;
      bist_done <= unit_done_held & unit_done;
      bist_fail <= {mbist_fail, slice_bist_fail};
    end
  end

  // Every fail bit has held for two cycles when its done bit rises
  for (genvar unit = 0; unit <= SLICES; unit++) begin : g_status_check
    assert property (@(posedge clk) disable iff (!rst_sync_n)
      $rose(bist_done[unit]) |-> bist_fail[unit] == $past(bist_fail[unit]) && bist_fail[unit] == $past(bist_fail[unit], 2));
  end

  // BIST engine for the tenant table and both expiry lanes
  tmr_mbist #(
    .MEMS (3)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .bist_en     (bist_en),
    .bist_start  (bist_start),
    .bist_we     (mbist_we),
    .bist_re     (mbist_re),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_expect (mbist_expect),
    .bist_check  (mbist_check),
    .bist_error  (mbist_error),
    .bist_done   (mbist_done),
    .bist_fail   (mbist_fail)
  );

  // Command lanes
  tmr_ingress #(
    .TENANTS (TENANTS)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .bist_en       (bist_en),
    .config_ready  (config_ready),
    .cmd_valid     ({cmd1_valid, cmd0_valid}),
    .cmd_ready     (cmd_ready),
    .cmd_data      ({cmd1_data, cmd0_data}),
    .alloc         (alloc),
    .alloc_tag     (alloc_tag),
    .room          (room),
    .local_valid   (local_valid),
    .local_tag     (local_tag),
    .local_data    (local_data),
    .creq_valid    (creq_valid),
    .creq_ready    (creq_ready),
    .creq_lane     (creq_lane),
    .creq_tag      (creq_tag),
    .creq_write    (creq_write),
    .creq_register (creq_register),
    .creq_tenant   (creq_tenant),
    .creq_slice    (creq_slice),
    .creq_local    (creq_local),
    .creq_data     (creq_data),
    .scfg_valid    (scfg_valid),
    .scfg_slice    (scfg_slice),
    .scfg_tenant   (scfg_tenant),
    .scfg_sel      (scfg_sel),
    .scfg_data     (scfg_data),
    .scfg_taken    (scfg_taken),
    .wake          (wake),
    .awake         (awake),
    .cmd_credit    (cmd_credit),
    .ins_valid     (ins_valid),
    .can_valid     (can_valid),
    .cfg_valid     (cfg_valid),
    .cmd_tenant    (cmd_tenant),
    .cmd_cookie    (cmd_cookie),
    .cmd_lane      (cmd_lane),
    .cmd_tag       (cmd_tag),
    .cmd_delay     (cmd_delay),
    .cmd_flow      (cmd_flow),
    .cmd_sel       (cmd_sel)
  );

  // Configuration and tenant table
  tmr_config #(
    .TENANTS (TENANTS)
  ) u_config (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .init_done     (config_ready),
    .creq_valid    (creq_valid),
    .creq_ready    (creq_ready),
    .creq_lane     (creq_lane),
    .creq_tag      (creq_tag),
    .creq_write    (creq_write),
    .creq_register (creq_register),
    .creq_tenant   (creq_tenant),
    .creq_slice    (creq_slice),
    .creq_local    (creq_local),
    .creq_data     (creq_data),
    .scfg_valid    (scfg_valid),
    .scfg_slice    (scfg_slice),
    .scfg_tenant   (scfg_tenant),
    .scfg_sel      (scfg_sel),
    .scfg_data     (scfg_data),
    .scfg_taken    (scfg_taken),
    .cfg_ack_valid (cfg_ack_valid),
    .cfg_ack_lane  (cfg_ack_lane),
    .cfg_ack_tag   (cfg_ack_tag),
    .cfg_ack_data  (cfg_ack_data),
    .tick_length   (tick_length),
    .bist_en       (bist_en),
    .bist_we       (mbist_we),
    .bist_re       (mbist_re),
    .bist_addr     (mbist_addr),
    .bist_data     (mbist_data),
    .bist_expect   (mbist_expect),
    .bist_check    (mbist_check),
    .bist_error    (mbist_error[0])
  );

  // Acknowledge lanes
  tmr_ack u_ack (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .alloc         (alloc),
    .alloc_tag     (alloc_tag),
    .room          (room),
    .rsp_valid     (rsp_valid),
    .rsp_lane      (rsp_lane),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .local_valid   (local_valid),
    .local_tag     (local_tag),
    .local_data    (local_data),
    .cfg_ack_valid (cfg_ack_valid),
    .cfg_ack_lane  (cfg_ack_lane),
    .cfg_ack_tag   (cfg_ack_tag),
    .cfg_ack_data  (cfg_ack_data),
    .ack_valid     (ack_valid),
    .ack_ready     ({ack1_ready, ack0_ready}),
    .ack_data      ({ack1_data, ack0_data})
  );

  // NIC time and tick count
  tmr_time u_time (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .time_clk    (time_clk),
    .time_rst_n  (time_rst_n),
    .test_mode   (test_mode),
    .time_gray   (time_gray),
    .tick_length (tick_length),
    .lag_any     (lag_any),
    .tick_count  (tick_count),
    .tick_owed   (tick_owed)
  );

  // Expiry merge and lanes
  tmr_merge #(
    .TENANTS (TENANTS)
  ) u_merge (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .cand_valid  (cand_valid),
    .cand_tenant (cand_tenant),
    .cand_entry  (cand_entry),
    .cand_flow   (cand_flow),
    .cand_cookie (cand_cookie),
    .cand_due    (cand_due),
    .cand_vt     (cand_vt),
    .cand_credit (cand_credit),
    .vt_system   (vt_system),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_room   (lane_room)
  );

  tmr_expiry_fifo u_expiry0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .push_valid  (lane_valid[0]),
    .push_data   (lane_data[0]),
    .room        (lane_room[0]),
    .exp_valid   (exp_valid[0]),
    .exp_ready   (exp0_ready),
    .exp_data    (exp0_data),
    .bist_en     (bist_en),
    .bist_we     (mbist_we),
    .bist_re     (mbist_re),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_expect (mbist_expect),
    .bist_check  (mbist_check),
    .bist_error  (mbist_error[1])
  );

  tmr_expiry_fifo u_expiry1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .push_valid  (lane_valid[1]),
    .push_data   (lane_data[1]),
    .room        (lane_room[1]),
    .exp_valid   (exp_valid[1]),
    .exp_ready   (exp1_ready),
    .exp_data    (exp1_data),
    .bist_en     (bist_en),
    .bist_we     (mbist_we),
    .bist_re     (mbist_re),
    .bist_addr   (mbist_addr),
    .bist_data   (mbist_data),
    .bist_expect (mbist_expect),
    .bist_check  (mbist_check),
    .bist_error  (mbist_error[2])
  );

  // Capture the slice outputs
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      awake <= '0;
      lag <= '0;
      lag_any <= 1'b0;
      cmd_credit <= '0;
      rsp_valid <= '0;
      cand_valid <= '0;
    end else begin
      awake <= slice_awake;
      lag <= slice_lag;
      lag_any <= |lag;
      cmd_credit <= slice_cmd_credit;
      rsp_valid <= slice_rsp_valid;
      cand_valid <= slice_exp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_rsp_valid[s]) begin
        rsp_lane[s] <= slice_rsp_lane[s];
        rsp_tag[s] <= slice_rsp_tag[s];
      end
      if (slice_exp_valid[s]) begin
        cand_tenant[s] <= slice_exp_tenant[s];
        cand_entry[s] <= slice_exp_entry[s];
        cand_flow[s] <= slice_exp_flow[s];
        cand_cookie[s] <= slice_exp_cookie[s];
        cand_due[s] <= slice_exp_due[s];
        cand_vt[s] <= slice_exp_vt[s];
      end
    end
  end

  // Format the acknowledge word on capture; handles carry the slice number
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_rsp_valid[s]) begin
        if (slice_rsp_status[s] == ACK_INSERTED || slice_rsp_status[s] == ACK_CANCEL_HIT ||
            slice_rsp_status[s] == ACK_CANCEL_MISS) begin
          rsp_data[s] <= {slice_rsp_status[s], 2'(s), slice_rsp_entry[s]};
        end else begin
          rsp_data[s] <= {slice_rsp_status[s], 12'd0};
        end
      end
    end
  end

  // Return expiry credits straight from the merge's credit register
  assign exp_credit = cand_credit;

  // Drive the time broadcast from registers
  always_ff @(posedge clk) begin
    slice_tick_count <= tick_count;
    slice_tick_owed <= tick_owed;
    slice_vt_system <= vt_system;
  end

  // Slices; each one synchronizes the pin reset on its own free clock

  tmr_slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (slice_scan_unused[0]),
    .wake       (wake[0]),
    .awake      (slice_awake[0]),
    .armed      (slice_armed_unused[0]),
    .lag        (slice_lag[0]),
    .cmd_credit (slice_cmd_credit[0]),
    .ins_valid  (ins_valid[0]),
    .ins_tenant (cmd_tenant[0]),
    .ins_delay  (cmd_delay[0]),
    .ins_flow   (cmd_flow[0]),
    .ins_cookie (cmd_cookie[0]),
    .ins_lane   (cmd_lane[0]),
    .ins_tag    (cmd_tag[0]),
    .can_valid  (can_valid[0]),
    .can_entry  (cmd_flow[0][ENTRY_BITS-1:0]),
    .can_tenant (cmd_tenant[0]),
    .can_cookie (cmd_cookie[0]),
    .can_lane   (cmd_lane[0]),
    .can_tag    (cmd_tag[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_tenant (cmd_tenant[0]),
    .cfg_sel    (cmd_sel[0]),
    .cfg_data   (cmd_flow[0][STRIDE_BITS-1:0]),
    .rsp_valid  (slice_rsp_valid[0]),
    .rsp_lane   (slice_rsp_lane[0]),
    .rsp_tag    (slice_rsp_tag[0]),
    .rsp_status (slice_rsp_status[0]),
    .rsp_entry  (slice_rsp_entry[0]),
    .exp_valid  (slice_exp_valid[0]),
    .exp_tenant (slice_exp_tenant[0]),
    .exp_entry  (slice_exp_entry[0]),
    .exp_flow   (slice_exp_flow[0]),
    .exp_cookie (slice_exp_cookie[0]),
    .exp_due    (slice_exp_due[0]),
    .exp_vt     (slice_exp_vt[0]),
    .exp_credit (exp_credit[0]),
    .tick_count (slice_tick_count),
    .tick_owed  (slice_tick_owed),
    .vt_system  (slice_vt_system),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[0]),
    .bist_fail  (slice_bist_fail[0])
  );

  tmr_slice u_slice1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (slice_scan_unused[1]),
    .wake       (wake[1]),
    .awake      (slice_awake[1]),
    .armed      (slice_armed_unused[1]),
    .lag        (slice_lag[1]),
    .cmd_credit (slice_cmd_credit[1]),
    .ins_valid  (ins_valid[1]),
    .ins_tenant (cmd_tenant[1]),
    .ins_delay  (cmd_delay[1]),
    .ins_flow   (cmd_flow[1]),
    .ins_cookie (cmd_cookie[1]),
    .ins_lane   (cmd_lane[1]),
    .ins_tag    (cmd_tag[1]),
    .can_valid  (can_valid[1]),
    .can_entry  (cmd_flow[1][ENTRY_BITS-1:0]),
    .can_tenant (cmd_tenant[1]),
    .can_cookie (cmd_cookie[1]),
    .can_lane   (cmd_lane[1]),
    .can_tag    (cmd_tag[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_tenant (cmd_tenant[1]),
    .cfg_sel    (cmd_sel[1]),
    .cfg_data   (cmd_flow[1][STRIDE_BITS-1:0]),
    .rsp_valid  (slice_rsp_valid[1]),
    .rsp_lane   (slice_rsp_lane[1]),
    .rsp_tag    (slice_rsp_tag[1]),
    .rsp_status (slice_rsp_status[1]),
    .rsp_entry  (slice_rsp_entry[1]),
    .exp_valid  (slice_exp_valid[1]),
    .exp_tenant (slice_exp_tenant[1]),
    .exp_entry  (slice_exp_entry[1]),
    .exp_flow   (slice_exp_flow[1]),
    .exp_cookie (slice_exp_cookie[1]),
    .exp_due    (slice_exp_due[1]),
    .exp_vt     (slice_exp_vt[1]),
    .exp_credit (exp_credit[1]),
    .tick_count (slice_tick_count),
    .tick_owed  (slice_tick_owed),
    .vt_system  (slice_vt_system),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[1]),
    .bist_fail  (slice_bist_fail[1])
  );

  tmr_slice u_slice2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (slice_scan_unused[2]),
    .wake       (wake[2]),
    .awake      (slice_awake[2]),
    .armed      (slice_armed_unused[2]),
    .lag        (slice_lag[2]),
    .cmd_credit (slice_cmd_credit[2]),
    .ins_valid  (ins_valid[2]),
    .ins_tenant (cmd_tenant[2]),
    .ins_delay  (cmd_delay[2]),
    .ins_flow   (cmd_flow[2]),
    .ins_cookie (cmd_cookie[2]),
    .ins_lane   (cmd_lane[2]),
    .ins_tag    (cmd_tag[2]),
    .can_valid  (can_valid[2]),
    .can_entry  (cmd_flow[2][ENTRY_BITS-1:0]),
    .can_tenant (cmd_tenant[2]),
    .can_cookie (cmd_cookie[2]),
    .can_lane   (cmd_lane[2]),
    .can_tag    (cmd_tag[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_tenant (cmd_tenant[2]),
    .cfg_sel    (cmd_sel[2]),
    .cfg_data   (cmd_flow[2][STRIDE_BITS-1:0]),
    .rsp_valid  (slice_rsp_valid[2]),
    .rsp_lane   (slice_rsp_lane[2]),
    .rsp_tag    (slice_rsp_tag[2]),
    .rsp_status (slice_rsp_status[2]),
    .rsp_entry  (slice_rsp_entry[2]),
    .exp_valid  (slice_exp_valid[2]),
    .exp_tenant (slice_exp_tenant[2]),
    .exp_entry  (slice_exp_entry[2]),
    .exp_flow   (slice_exp_flow[2]),
    .exp_cookie (slice_exp_cookie[2]),
    .exp_due    (slice_exp_due[2]),
    .exp_vt     (slice_exp_vt[2]),
    .exp_credit (exp_credit[2]),
    .tick_count (slice_tick_count),
    .tick_owed  (slice_tick_owed),
    .vt_system  (slice_vt_system),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[2]),
    .bist_fail  (slice_bist_fail[2])
  );

  tmr_slice u_slice3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (slice_scan_unused[3]),
    .wake       (wake[3]),
    .awake      (slice_awake[3]),
    .armed      (slice_armed_unused[3]),
    .lag        (slice_lag[3]),
    .cmd_credit (slice_cmd_credit[3]),
    .ins_valid  (ins_valid[3]),
    .ins_tenant (cmd_tenant[3]),
    .ins_delay  (cmd_delay[3]),
    .ins_flow   (cmd_flow[3]),
    .ins_cookie (cmd_cookie[3]),
    .ins_lane   (cmd_lane[3]),
    .ins_tag    (cmd_tag[3]),
    .can_valid  (can_valid[3]),
    .can_entry  (cmd_flow[3][ENTRY_BITS-1:0]),
    .can_tenant (cmd_tenant[3]),
    .can_cookie (cmd_cookie[3]),
    .can_lane   (cmd_lane[3]),
    .can_tag    (cmd_tag[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_tenant (cmd_tenant[3]),
    .cfg_sel    (cmd_sel[3]),
    .cfg_data   (cmd_flow[3][STRIDE_BITS-1:0]),
    .rsp_valid  (slice_rsp_valid[3]),
    .rsp_lane   (slice_rsp_lane[3]),
    .rsp_tag    (slice_rsp_tag[3]),
    .rsp_status (slice_rsp_status[3]),
    .rsp_entry  (slice_rsp_entry[3]),
    .exp_valid  (slice_exp_valid[3]),
    .exp_tenant (slice_exp_tenant[3]),
    .exp_entry  (slice_exp_entry[3]),
    .exp_flow   (slice_exp_flow[3]),
    .exp_cookie (slice_exp_cookie[3]),
    .exp_due    (slice_exp_due[3]),
    .exp_vt     (slice_exp_vt[3]),
    .exp_credit (exp_credit[3]),
    .tick_count (slice_tick_count),
    .tick_owed  (slice_tick_owed),
    .vt_system  (slice_vt_system),
    .bist_en    (bist_en),
    .bist_start (bist_start),
    .bist_done  (slice_bist_done[3]),
    .bist_fail  (slice_bist_fail[3])
  );

  // Scan chains are stitched in the layout
  logic [TOP_CHAINS-1:0] scan_top_unused;

  assign scan_top_unused = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  assign scan_out = '0;

endmodule
