// Sombor-LLS link-layer stop

`ifndef LLS_NUM_VC
`define LLS_NUM_VC 4
`endif

module sombor_lls #(
  parameter int NUM_VC = `LLS_NUM_VC
) (
  input  logic                clk_ring,
  input  logic                clk_phy_tx,
  input  logic                clk_phy_rx,
  input  logic                clk_reg,
  input  logic                clk_scan,
  input  logic                rst_ring_n,
  input  logic                rst_phy_tx_n,
  input  logic                rst_phy_rx_n,
  input  logic                rst_reg_n,

  output logic                phy_tx_valid,
  output logic [639:0]        phy_tx_flit,
  input  logic                phy_rx_valid,
  input  logic [639:0]        phy_rx_flit,

  input  logic                ring_ej_valid,
  input  logic [3:0]          ring_ej_vc,
  input  logic [575:0]        ring_ej_msg,
  output logic [NUM_VC-1:0]   ring_ej_credit,
  output logic                ring_inj_valid,
  output logic [3:0]          ring_inj_vc,
  output logic [575:0]        ring_inj_msg,
  input  logic [NUM_VC-1:0]   ring_inj_credit,
  output logic                ring_crd_valid,
  output logic [8:0]          ring_crd_agent,
  output logic [63:0]         ring_crd_count,
  input  logic                ring_crd_credit,
  input  logic                ring_upd_valid,
  input  logic [8:0]          ring_upd_agent,
  input  logic [3:0]          ring_upd_vc,
  input  logic [7:0]          ring_upd_count,
  output logic                ring_upd_credit,

  input  logic [543:0]        io_in,
  output logic [543:0]        io_out,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [23:0]         scan_in,
  output logic [23:0]         scan_out
);

  // Clock selection for scan
  logic ring_clk;
  logic phy_tx_clk;
  logic phy_rx_clk;
  logic reg_clk;

  lls_clock_mux u_clk_ring_mux (
    .clk_func  (clk_ring),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (ring_clk)
  );

  lls_clock_mux u_clk_phy_tx_mux (
    .clk_func  (clk_phy_tx),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (phy_tx_clk)
  );

  lls_clock_mux u_clk_phy_rx_mux (
    .clk_func  (clk_phy_rx),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (phy_rx_clk)
  );

  lls_clock_mux u_clk_reg_mux (
    .clk_func  (clk_reg),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (reg_clk)
  );

  // Reset synchronizers
  logic ring_rst;
  logic phy_tx_rst;
  logic phy_rx_rst;
  logic reg_rst;

  lls_reset_sync u_rst_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out   (ring_rst)
  );

  lls_reset_sync u_rst_phy_tx_sync (
    .clk       (phy_tx_clk),
    .rst_n_in  (rst_phy_tx_n),
    .scan_mode (scan_mode),
    .rst_out   (phy_tx_rst)
  );

  lls_reset_sync u_rst_phy_rx_sync (
    .clk       (phy_rx_clk),
    .rst_n_in  (rst_phy_rx_n),
    .scan_mode (scan_mode),
    .rst_out   (phy_rx_rst)
  );

  lls_reset_sync u_rst_reg_sync (
    .clk       (reg_clk),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out   (reg_rst)
  );

  // Control and status
  logic                  link_enable;
  logic [3:0]            tx_fifo_limit;
  logic [15:0]           replay_timeout;
  logic [NUM_VC*8-1:0]   region_size;
  logic [1:0]            rx_overflow_gray;

  // Link state between the two directions
  logic                  link_run;
  logic                  link_restart;
  logic                  init_seen;
  logic [9:0]            rx_expected_seq;
  logic                  nak_request;
  logic                  nak_sent;
  logic                  ack_valid;
  logic [9:0]            ack_seq;
  logic                  ack_nak;
  logic                  credit_valid;
  logic [2:0]            credit_vc;
  logic [7:0]            credit_limit;
  logic [NUM_VC*8-1:0]   adv_limit;
  logic                  replay_active;
  logic                  replay_start;
  logic                  rx_empty;
  logic                  crc_error;

  // Protocol error sources
  logic                  eject_error;
  logic                  packer_error;
  logic                  tx_link_error;
  logic                  rx_link_error;
  logic                  unpacker_error;
  logic                  rx_buffer_error;
  logic                  eject_update_error;
  logic                  packer_update_error;
  logic [7:0]            protocol_errors;

  // Collect one bit for each protocol error of a cycle
  // The eject port and the packer flag their two causes apart. Bits 7:2 come
  // from the units near the ring edge, bits 1:0 from the replay buffer and
  // the unpacker.
  assign protocol_errors = {eject_error, eject_update_error, packer_error, packer_update_error, rx_link_error, rx_buffer_error, tx_link_error, unpacker_error};

  // Ring eject and pool-update port
  logic                  ej_valid;
  logic [2:0]            ej_vc;
  logic [575:0]          ej_msg;
  logic [NUM_VC-1:0]     ej_credit_return;
  logic                  upd_valid;
  logic [8:0]            upd_agent;
  logic [2:0]            upd_vc;
  logic [7:0]            upd_count;
  logic                  upd_credit_return;

  lls_ring_eject #(.NUM_VC(NUM_VC)) u_eject (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .ring_ej_valid     (ring_ej_valid),
    .ring_ej_vc        (ring_ej_vc),
    .ring_ej_msg       (ring_ej_msg),
    .ring_ej_credit    (ring_ej_credit),
    .ring_upd_valid    (ring_upd_valid),
    .ring_upd_agent    (ring_upd_agent),
    .ring_upd_vc       (ring_upd_vc),
    .ring_upd_count    (ring_upd_count),
    .ring_upd_credit   (ring_upd_credit),
    .ej_valid          (ej_valid),
    .ej_vc             (ej_vc),
    .ej_msg            (ej_msg),
    .upd_valid         (upd_valid),
    .upd_agent         (upd_agent),
    .upd_vc            (upd_vc),
    .upd_count         (upd_count),
    .ej_credit_return  (ej_credit_return),
    .upd_credit_return (upd_credit_return),
    .protocol_error    (eject_error),
    .protocol_error_update (eject_update_error)
  );

  // Transmit packer
  logic                  flit_valid;
  logic                  flit_ready;
  logic [7:0]            flit_slot_map;
  logic [511:0]          flit_slots;
  logic [41:0]           flit_updates;

  lls_tx_packer #(.NUM_VC(NUM_VC)) u_packer (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .test_enable       (scan_en),
    .ej_valid          (ej_valid),
    .ej_vc             (ej_vc),
    .ej_msg            (ej_msg),
    .ej_credit_return  (ej_credit_return),
    .upd_valid         (upd_valid),
    .upd_agent         (upd_agent),
    .upd_vc            (upd_vc),
    .upd_count         (upd_count),
    .upd_credit_return (upd_credit_return),
    .link_run          (link_run),
    .link_restart      (link_restart),
    .credit_valid      (credit_valid),
    .credit_vc         (credit_vc),
    .credit_limit      (credit_limit),
    .flit_valid        (flit_valid),
    .flit_slot_map     (flit_slot_map),
    .flit_slots        (flit_slots),
    .flit_updates      (flit_updates),
    .flit_ready        (flit_ready),
    .protocol_error    (packer_error),
    .protocol_error_update (packer_update_error)
  );

  // Transmit link, replay and CRC
  logic                  tx_fifo_wr_valid;
  logic [639:0]          tx_fifo_wr_flit;
  logic [6:0]            tx_fifo_wr_count;
  logic                  tx_fifo_wr_ready;
  logic                  tx_fifo_streaming;

  lls_tx_link #(.NUM_VC(NUM_VC)) u_tx_link (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .flit_valid      (flit_valid),
    .flit_slot_map   (flit_slot_map),
    .flit_slots      (flit_slots),
    .flit_updates    (flit_updates),
    .flit_ready      (flit_ready),
    .link_run        (link_run),
    .link_restart    (link_restart),
    .init_seen       (init_seen),
    .rx_expected_seq (rx_expected_seq),
    .nak_request     (nak_request),
    .nak_sent        (nak_sent),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ack_nak         (ack_nak),
    .adv_limit       (adv_limit),
    .link_enable     (link_enable),
    .tx_fifo_limit   (tx_fifo_limit),
    .replay_timeout  (replay_timeout),
    .replay_active   (replay_active),
    .replay_start    (replay_start),
    .protocol_error  (tx_link_error),
    .fifo_wr_valid   (tx_fifo_wr_valid),
    .fifo_wr_flit    (tx_fifo_wr_flit),
    .fifo_wr_count   (tx_fifo_wr_count),
    .fifo_streaming  (tx_fifo_streaming),
    .fifo_wr_ready   (tx_fifo_wr_ready)
  );

  // Transmit FIFO and PHY registers
  logic                  tx_fifo_rd_valid;
  logic                  tx_fifo_rd_ready;
  logic [639:0]          tx_fifo_rd_data;

  lls_phy_fifo u_tx_fifo (
    .wr_clk   (ring_clk),
    .wr_rst   (ring_rst),
    .wr_valid (tx_fifo_wr_valid),
    .wr_data  (tx_fifo_wr_flit),
    .wr_ready (tx_fifo_wr_ready),
    .wr_count (tx_fifo_wr_count),
    .wr_streaming (tx_fifo_streaming),
    .rd_clk   (phy_tx_clk),
    .rd_rst   (phy_tx_rst),
    .rd_ready (tx_fifo_rd_ready),
    .rd_valid (tx_fifo_rd_valid),
    .rd_data  (tx_fifo_rd_data)
  );

  lls_phy_tx u_phy_tx (
    .clk           (phy_tx_clk),
    .rst           (phy_tx_rst),
    .fifo_rd_valid (tx_fifo_rd_valid),
    .fifo_rd_data  (tx_fifo_rd_data),
    .fifo_rd_ready (tx_fifo_rd_ready),
    .phy_tx_valid  (phy_tx_valid),
    .phy_tx_flit   (phy_tx_flit)
  );

  // Receive PHY registers and FIFO
  logic                  rx_fifo_wr_valid;
  logic [639:0]          rx_fifo_wr_data;
  logic                  rx_fifo_wr_ready;
  logic                  rx_fifo_wr_full;
  logic [6:0]            rx_fifo_wr_count;
  logic                  rx_fifo_rd_valid;
  logic                  rx_fifo_rd_ready;
  logic [639:0]          rx_fifo_rd_data;

  lls_phy_rx u_phy_rx (
    .clk           (phy_rx_clk),
    .rst           (phy_rx_rst),
    .ring_rst      (ring_rst),
    .phy_rx_valid  (phy_rx_valid),
    .phy_rx_flit   (phy_rx_flit),
    .fifo_wr_valid (rx_fifo_wr_valid),
    .fifo_wr_data  (rx_fifo_wr_data),
    .fifo_wr_full  (rx_fifo_wr_full),
    .overflow_gray (rx_overflow_gray)
  );

  assign rx_fifo_wr_full = rx_fifo_wr_count[6];

  lls_phy_fifo u_rx_fifo (
    .wr_clk   (phy_rx_clk),
    .wr_rst   (phy_rx_rst),
    .wr_valid (rx_fifo_wr_valid),
    .wr_data  (rx_fifo_wr_data),
    .wr_ready (rx_fifo_wr_ready),
    .wr_count (rx_fifo_wr_count),
    .wr_streaming (),
    .rd_clk   (ring_clk),
    .rd_rst   (ring_rst),
    .rd_ready (rx_fifo_rd_ready),
    .rd_valid (rx_fifo_rd_valid),
    .rd_data  (rx_fifo_rd_data)
  );

  // Receive link
  logic [41:0]           pool_updates;
  logic                  rx_flit_valid;
  logic                  rx_flit_first;
  logic [7:0]            rx_flit_slot_map;
  logic [511:0]          rx_flit_slots;
  logic [2:0]            rx_flit_bound;
  logic                  rx_flit_ready;
  logic                  rx_next_valid;
  logic                  rx_next_line_start;
  logic [511:0]          rx_next_slots;
  logic                  rx_next_ready;

  lls_rx_link #(.NUM_VC(NUM_VC)) u_rx_link (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .fifo_rd_valid   (rx_fifo_rd_valid),
    .fifo_rd_flit    (rx_fifo_rd_data),
    .fifo_rd_ready   (rx_fifo_rd_ready),
    .link_enable     (link_enable),
    .link_run        (link_run),
    .link_restart    (link_restart),
    .init_seen       (init_seen),
    .rx_expected_seq (rx_expected_seq),
    .nak_request     (nak_request),
    .nak_sent        (nak_sent),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ack_nak         (ack_nak),
    .credit_valid    (credit_valid),
    .credit_vc       (credit_vc),
    .credit_limit    (credit_limit),
    .pool_updates    (pool_updates),
    .flit_valid      (rx_flit_valid),
    .flit_first      (rx_flit_first),
    .flit_slot_map   (rx_flit_slot_map),
    .flit_slots      (rx_flit_slots),
    .flit_bound      (rx_flit_bound),
    .flit_ready      (rx_flit_ready),
    .next_valid      (rx_next_valid),
    .next_line_start (rx_next_line_start),
    .next_slots      (rx_next_slots),
    .next_ready      (rx_next_ready),
    .crc_error       (crc_error),
    .protocol_error  (rx_link_error)
  );

  // Unpacker and receive buffer
  logic                  msg_valid;
  logic [3:0]            msg_vc;
  logic [575:0]          msg_data;

  lls_rx_unpacker u_unpacker (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .flit_valid      (rx_flit_valid),
    .flit_first      (rx_flit_first),
    .flit_slot_map   (rx_flit_slot_map),
    .flit_slots      (rx_flit_slots),
    .flit_bound      (rx_flit_bound),
    .flit_ready      (rx_flit_ready),
    .next_valid      (rx_next_valid),
    .next_line_start (rx_next_line_start),
    .next_slots      (rx_next_slots),
    .next_ready      (rx_next_ready),
    .msg_valid       (msg_valid),
    .msg_vc          (msg_vc),
    .msg_data        (msg_data),
    .protocol_error  (unpacker_error)
  );

  lls_rx_buffer #(.NUM_VC(NUM_VC)) u_rx_buffer (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .msg_valid       (msg_valid),
    .msg_vc          (msg_vc),
    .msg_data        (msg_data),
    .link_enable     (link_enable),
    .link_restart    (link_restart),
    .region_size     (region_size),
    .adv_limit       (adv_limit),
    .rx_empty        (rx_empty),
    .protocol_error  (rx_buffer_error),
    .ring_inj_valid  (ring_inj_valid),
    .ring_inj_vc     (ring_inj_vc),
    .ring_inj_msg    (ring_inj_msg),
    .ring_inj_credit (ring_inj_credit)
  );

  // Credit pools
  lls_credit_pool u_credit_pool (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .pool_updates    (pool_updates),
    .ring_crd_valid  (ring_crd_valid),
    .ring_crd_agent  (ring_crd_agent),
    .ring_crd_count  (ring_crd_count),
    .ring_crd_credit (ring_crd_credit)
  );

  // Register port
  logic                  csr_req_valid;
  logic                  csr_req_write;
  logic [15:0]           csr_req_addr;
  logic [31:0]           csr_req_wdata;
  logic [31:0]           csr_rsp_rdata;

  lls_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (ring_clk),
    .rst           (ring_rst),
    .req_valid     (csr_req_valid),
    .req_write     (csr_req_write),
    .req_addr      (csr_req_addr),
    .req_wdata     (csr_req_wdata),
    .rsp_rdata     (csr_rsp_rdata)
  );

  lls_csr #(.NUM_VC(NUM_VC)) u_csr (
    .clk                (ring_clk),
    .rst                (ring_rst),
    .req_valid          (csr_req_valid),
    .req_write          (csr_req_write),
    .req_addr           (csr_req_addr),
    .req_wdata          (csr_req_wdata),
    .rsp_rdata          (csr_rsp_rdata),
    .link_enable        (link_enable),
    .tx_fifo_limit      (tx_fifo_limit),
    .replay_timeout     (replay_timeout),
    .region_size        (region_size),
    .link_run           (link_run),
    .replay_active      (replay_active),
    .rx_empty           (rx_empty),
    .crc_error          (crc_error),
    .protocol_errors    (protocol_errors),
    .replay_start       (replay_start),
    .rx_overflow_gray   (rx_overflow_gray)
  );

  // Pass-through bus
  lls_passthru u_passthru (
    .clk    (ring_clk),
    .io_in  (io_in),
    .io_out (io_out)
  );

  // Scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
