// Readout formatter top

module rof_top (
  // clocks and resets
  input  logic         bc_clk,
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         hclk,
  input  logic         bc_rst_n,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         hresetn,

  // tower buses
  input  logic [119:0] tower0_data,
  input  logic         tower0_valid,
  input  logic [119:0] tower1_data,
  input  logic         tower1_valid,
  input  logic [119:0] tower2_data,
  input  logic         tower2_valid,
  input  logic [119:0] tower3_data,
  input  logic         tower3_valid,

  // trigger
  input  logic         ttc_accept,
  input  logic         ttc_bc0,
  output logic         ttc_busy,

  // DAQ link
  output logic [63:0]  daq_data,
  output logic         daq_valid,
  input  logic         daq_ready,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // clocks and resets
  logic       bc_reset_n;
  logic       core_reset_n;
  logic       link_reset_n;
  logic       hreset_n;
  logic [3:0] part_bc_clk;
  logic [3:0] part_core_clk;
  logic [3:0] part_bc_rst_n;
  logic [3:0] part_core_rst_n;

  // partition ports
  logic [3:0]       rd_valid;
  logic [3:0][12:0] rd_start;
  logic [3:0][2:0]  rd_window;
  logic [3:0][3:0]  rd_seq;
  logic [3:0]       rd_credit;
  logic [3:0]       frag_grant;
  logic [3:0][63:0] frag_data;
  logic [3:0]       frag_valid;
  logic [3:0]       frag_last;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_write;
  logic [3:0][3:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       part_ready;
  logic [3:0][3:0]  part_scan_out;

  // partition control
  logic [3:0] part_ready_sample;
  logic [3:0] part_running;
  logic [3:0] part_abandon;
  logic [3:0] part_access_ok;
  logic [3:0] part_stopped;
  logic [3:0] part_draining;
  logic [3:0] part_refilled;
  logic [3:0] drain_timeout;
  logic [3:0] stop_request;
  logic [3:0] part_drained;
  logic [3:0] part_streaming;
  logic [3:0] cfg_busy;

  rof_clock_reset_ctrl u_clock_reset (
    .bc_clk            (bc_clk),
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .hclk              (hclk),
    .bc_rst_n          (bc_rst_n),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .bc_reset_n        (bc_reset_n),
    .core_reset_n      (core_reset_n),
    .link_reset_n      (link_reset_n),
    .hreset_n          (hreset_n),
    .part_bc_clk       (part_bc_clk),
    .part_core_clk     (part_core_clk),
    .part_bc_rst_n     (part_bc_rst_n),
    .part_core_rst_n   (part_core_rst_n),
    .part_ready        (part_ready),
    .stop_request      (stop_request),
    .part_drained      (part_drained),
    .part_streaming    (part_streaming),
    .cfg_busy          (cfg_busy),
    .part_ready_sample (part_ready_sample),
    .part_running      (part_running),
    .part_abandon      (part_abandon),
    .part_access_ok    (part_access_ok),
    .part_stopped      (part_stopped),
    .part_draining     (part_draining),
    .part_refilled     (part_refilled),
    .drain_timeout     (drain_timeout)
  );

  // trigger and accept FIFO
  logic [12:0] wr_count;
  logic [12:0] crossing_gray;
  logic        bc_reset_flag;
  logic        bc_reset_ack;
  logic        orbit_flag;
  logic        orbit_ack;
  logic        fifo_clear;
  logic        fifo_write;
  logic [48:0] fifo_entry;
  logic [3:0]  fifo_used;
  logic        accept_valid;
  logic [48:0] accept_entry;
  logic        accept_pop;
  logic        accept_discard;

  rof_trigger u_trigger (
    .clk           (bc_clk),
    .rst_n         (bc_reset_n),
    .ttc_accept    (ttc_accept),
    .ttc_bc0       (ttc_bc0),
    .ttc_busy      (ttc_busy),
    .wr_count      (wr_count),
    .crossing_gray (crossing_gray),
    .bc_reset_flag (bc_reset_flag),
    .bc_reset_ack  (bc_reset_ack),
    .orbit_flag    (orbit_flag),
    .orbit_ack     (orbit_ack),
    .fifo_clear    (fifo_clear),
    .fifo_write    (fifo_write),
    .fifo_entry    (fifo_entry),
    .fifo_used     (fifo_used)
  );

  rof_accept_fifo u_accept_fifo (
    .bc_clk       (bc_clk),
    .write_clear  (fifo_clear),
    .write_enable (fifo_write),
    .write_entry  (fifo_entry),
    .write_used   (fifo_used),
    .core_clk     (core_clk),
    .read_discard (accept_discard),
    .read_pop     (accept_pop),
    .read_valid   (accept_valid),
    .read_entry   (accept_entry)
  );

  // event builder
  logic        reg_valid;
  logic        reg_write;
  logic [3:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        fifo_write_valid;
  logic [7:0]  fifo_write_address;
  logic [63:0] fifo_write_data;
  logic        fifo_commit_valid;
  logic [8:0]  fifo_commit_pointer;
  logic        fifo_pointer_clear;
  logic [8:0]  fifo_committed_pointer;
  logic        fifo_publish_idle;
  logic [8:0]  fifo_delivered_pointer;
  logic        fifo_restart_request;
  logic        fifo_restart_ack;

  rof_event_builder u_event_builder (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .bc_rst_n               (bc_reset_n),
    .crossing_gray          (crossing_gray),
    .bc_reset_flag          (bc_reset_flag),
    .bc_reset_ack           (bc_reset_ack),
    .orbit_flag             (orbit_flag),
    .orbit_ack              (orbit_ack),
    .accept_valid           (accept_valid),
    .accept_entry           (accept_entry),
    .accept_pop             (accept_pop),
    .accept_discard         (accept_discard),
    .rd_valid               (rd_valid),
    .rd_start               (rd_start),
    .rd_window              (rd_window),
    .rd_seq                 (rd_seq),
    .rd_credit              (rd_credit),
    .frag_grant             (frag_grant),
    .frag_data              (frag_data),
    .frag_valid             (frag_valid),
    .frag_last              (frag_last),
    .part_ready             (part_ready_sample),
    .part_running           (part_running),
    .part_abandon           (part_abandon),
    .part_refilled          (part_refilled),
    .part_stopped           (part_stopped),
    .part_draining          (part_draining),
    .drain_timeout          (drain_timeout),
    .stop_request           (stop_request),
    .part_drained           (part_drained),
    .part_streaming         (part_streaming),
    .reg_valid              (reg_valid),
    .reg_write              (reg_write),
    .reg_index              (reg_index),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .reg_error              (reg_error),
    .fifo_write_valid       (fifo_write_valid),
    .fifo_write_address     (fifo_write_address),
    .fifo_write_data        (fifo_write_data),
    .fifo_commit_valid      (fifo_commit_valid),
    .fifo_commit_pointer    (fifo_commit_pointer),
    .fifo_pointer_clear     (fifo_pointer_clear),
    .fifo_committed_pointer (fifo_committed_pointer),
    .fifo_publish_idle      (fifo_publish_idle),
    .fifo_delivered_pointer (fifo_delivered_pointer),
    .fifo_restart_request   (fifo_restart_request),
    .fifo_restart_ack       (fifo_restart_ack)
  );

  // output FIFO and DAQ port
  rof_output_fifo u_output_fifo (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .write_valid       (fifo_write_valid),
    .write_address     (fifo_write_address),
    .write_data        (fifo_write_data),
    .commit_valid      (fifo_commit_valid),
    .commit_pointer    (fifo_commit_pointer),
    .pointer_clear     (fifo_pointer_clear),
    .committed_pointer (fifo_committed_pointer),
    .publish_idle      (fifo_publish_idle),
    .delivered_pointer (fifo_delivered_pointer),
    .restart_request   (fifo_restart_request),
    .restart_ack       (fifo_restart_ack),
    .link_clk          (link_clk),
    .link_rst_n        (link_reset_n),
    .daq_data          (daq_data),
    .daq_valid         (daq_valid),
    .daq_ready         (daq_ready)
  );

  // AHB slave and bridge
  logic        bridge_request;
  logic [8:2]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  rof_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .rst_n          (hreset_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .core_rst_n     (core_reset_n),
    .bridge_request (bridge_request),
    .bridge_address (bridge_address),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error)
  );

  rof_core_bridge u_core_bridge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .bridge_request (bridge_request),
    .bridge_address (bridge_address),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .part_access_ok (part_access_ok),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cfg_busy       (cfg_busy)
  );

  // partitions, west to east
  rof_partition u_part0 (
    .bc_clk      (part_bc_clk[0]),
    .core_clk    (part_core_clk[0]),
    .bc_rst_n    (part_bc_rst_n[0]),
    .core_rst_n  (part_core_rst_n[0]),
    .tower_data  (tower0_data),
    .tower_valid (tower0_valid),
    .wr_count    (wr_count),
    .rd_valid    (rd_valid[0]),
    .rd_start    (rd_start[0]),
    .rd_window   (rd_window[0]),
    .rd_seq      (rd_seq[0]),
    .rd_credit   (rd_credit[0]),
    .frag_grant  (frag_grant[0]),
    .frag_data   (frag_data[0]),
    .frag_valid  (frag_valid[0]),
    .frag_last   (frag_last[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .part_ready  (part_ready[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (part_scan_out[0])
  );

  rof_partition u_part1 (
    .bc_clk      (part_bc_clk[1]),
    .core_clk    (part_core_clk[1]),
    .bc_rst_n    (part_bc_rst_n[1]),
    .core_rst_n  (part_core_rst_n[1]),
    .tower_data  (tower1_data),
    .tower_valid (tower1_valid),
    .wr_count    (wr_count),
    .rd_valid    (rd_valid[1]),
    .rd_start    (rd_start[1]),
    .rd_window   (rd_window[1]),
    .rd_seq      (rd_seq[1]),
    .rd_credit   (rd_credit[1]),
    .frag_grant  (frag_grant[1]),
    .frag_data   (frag_data[1]),
    .frag_valid  (frag_valid[1]),
    .frag_last   (frag_last[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .part_ready  (part_ready[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (part_scan_out[1])
  );

  rof_partition u_part2 (
    .bc_clk      (part_bc_clk[2]),
    .core_clk    (part_core_clk[2]),
    .bc_rst_n    (part_bc_rst_n[2]),
    .core_rst_n  (part_core_rst_n[2]),
    .tower_data  (tower2_data),
    .tower_valid (tower2_valid),
    .wr_count    (wr_count),
    .rd_valid    (rd_valid[2]),
    .rd_start    (rd_start[2]),
    .rd_window   (rd_window[2]),
    .rd_seq      (rd_seq[2]),
    .rd_credit   (rd_credit[2]),
    .frag_grant  (frag_grant[2]),
    .frag_data   (frag_data[2]),
    .frag_valid  (frag_valid[2]),
    .frag_last   (frag_last[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .part_ready  (part_ready[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (part_scan_out[2])
  );

  rof_partition u_part3 (
    .bc_clk      (part_bc_clk[3]),
    .core_clk    (part_core_clk[3]),
    .bc_rst_n    (part_bc_rst_n[3]),
    .core_rst_n  (part_core_rst_n[3]),
    .tower_data  (tower3_data),
    .tower_valid (tower3_valid),
    .wr_count    (wr_count),
    .rd_valid    (rd_valid[3]),
    .rd_start    (rd_start[3]),
    .rd_window   (rd_window[3]),
    .rd_seq      (rd_seq[3]),
    .rd_credit   (rd_credit[3]),
    .frag_grant  (frag_grant[3]),
    .frag_data   (frag_data[3]),
    .frag_valid  (frag_valid[3]),
    .frag_last   (frag_last[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .part_ready  (part_ready[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (part_scan_out[3])
  );

endmodule
