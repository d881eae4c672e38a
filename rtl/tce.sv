// Ericeira-TCE coded-line correspondence and triangulation engine
module tce
  import tce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // pixel stream
  input  logic [63:0]  s_pix_tdata,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,
  input  logic         s_pix_tlast,
  input  logic         s_pix_tuser,

  // point stream
  output logic [127:0] m_pt_tdata,
  output logic         m_pt_tvalid,
  input  logic         m_pt_tready,
  output logic         m_pt_tlast,

  // configuration
  input  logic [15:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode
);

  // resets
  logic core_reset_n;
  logic axil_reset_n;
  logic core_in_reset_axil;

  tce_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (core_reset_n)
  );

  tce_reset_sync u_axil_reset (
    .clk           (axil_clk),
    .reset_n_async (axil_rst_n),
    .reset_n       (axil_reset_n)
  );

  tce_sync u_core_reset_to_axil (
    .clk (axil_clk),
    .d   (~core_reset_n),
    .q   (core_in_reset_axil)
  );

  // configuration requests from the AXI4-Lite side
  logic        cfg_request;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [31:0] cfg_write_data;
  logic [3:0]  cfg_strobe;
  logic        cfg_ack;
  logic        cfg_error;
  logic [31:0] cfg_read_data;

  // engine control and status
  logic        run;
  logic [11:0] min_contrast;
  logic [12:0] base_row0;
  logic [12:0] base_row1;
  logic        stripe_start;
  logic        stripe_parity;
  logic        frame_error;
  logic        front_idle;
  logic        tri_idle;
  logic        stripe_done;

  // table access
  logic        tbl_request;
  logic        tbl_write;
  logic        tbl_plane;
  logic [10:0] tbl_address;
  logic [77:0] tbl_write_data;
  logic [77:0] tbl_read_data;
  logic        tbl_done;

  // queue to triangulation
  logic        pair_valid;
  logic [77:0] pair_data;
  logic        pair_ready;

  // port outputs before reset gating
  logic        pix_tready;
  logic        pt_tvalid;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic        axil_arready;
  logic        axil_rvalid;

  tce_axil u_axil (
    .clk             (axil_clk),
    .rst_n           (axil_reset_n),
    .core_in_reset   (core_in_reset_axil),
    .awaddr          (s_axil_awaddr),
    .awprot          (s_axil_awprot),
    .awvalid         (s_axil_awvalid),
    .awready         (axil_awready),
    .wdata           (s_axil_wdata),
    .wstrb           (s_axil_wstrb),
    .wvalid          (s_axil_wvalid),
    .wready          (axil_wready),
    .bresp           (s_axil_bresp),
    .bvalid          (axil_bvalid),
    .bready          (s_axil_bready),
    .araddr          (s_axil_araddr),
    .arprot          (s_axil_arprot),
    .arvalid         (s_axil_arvalid),
    .arready         (axil_arready),
    .rdata           (s_axil_rdata),
    .rresp           (s_axil_rresp),
    .rvalid          (axil_rvalid),
    .rready          (s_axil_rready),
    .request         (cfg_request),
    .request_write   (cfg_write),
    .request_address (cfg_address),
    .request_data    (cfg_write_data),
    .request_strobe  (cfg_strobe),
    .ack             (cfg_ack),
    .ack_error       (cfg_error),
    .ack_data        (cfg_read_data)
  );

  tce_cfg u_cfg (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .request         (cfg_request),
    .request_write   (cfg_write),
    .request_address (cfg_address),
    .request_data    (cfg_write_data),
    .request_strobe  (cfg_strobe),
    .ack             (cfg_ack),
    .ack_error       (cfg_error),
    .ack_data        (cfg_read_data),
    .run             (run),
    .min_contrast    (min_contrast),
    .base_row0       (base_row0),
    .base_row1       (base_row1),
    .stripe_start    (stripe_start),
    .stripe_parity   (stripe_parity),
    .frame_error     (frame_error),
    .front_idle      (front_idle),
    .tri_idle        (tri_idle),
    .tbl_request     (tbl_request),
    .tbl_write       (tbl_write),
    .tbl_plane       (tbl_plane),
    .tbl_address     (tbl_address),
    .tbl_write_data  (tbl_write_data),
    .tbl_read_data   (tbl_read_data),
    .tbl_done        (tbl_done)
  );

  // ---- front end: ingest, accumulate, ridge detectors, peak queue ----
  // drives pix_tready, stripe_start, stripe_parity, frame_error,
  // front_idle, pair_valid and pair_data; reads run, min_contrast,
  // stripe_done and pair_ready

  // ingest to accumulate
  logic         ingest_word_valid;
  logic [95:0]  ingest_word_pixels;
  logic [3:0]   ingest_word_frame;
  logic [3:0]   ingest_word_bank;
  logic [7:0]   ingest_word_index;
  logic [1:0]   ingest_word_row;
  logic [9:0]   ingest_word_column;
  logic         ingest_word_parity;
  logic         ingest_word_frame_end;

  // accumulate to ridge detectors
  logic         ridge_word_valid;
  logic [95:0]  ridge_word_pixels;
  logic [127:0] ridge_word_states;
  logic [1:0]   ridge_word_shift;
  logic [1:0]   ridge_word_row;
  logic [9:0]   ridge_word_column;
  logic         ridge_word_parity;
  logic         ridge_word_frame_end;

  // packer to queue, and flow control back to the ingest
  logic         pack_write_valid;
  logic [77:0]  pack_write_data;
  logic         pack_word_done;
  logic [11:0]  queue_space;

  logic         ingest_idle;
  logic         accum_idle;
  logic         ridge_idle;
  logic         queue_idle;

  tce_ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .s_tdata        (s_pix_tdata),
    .s_tvalid       (s_pix_tvalid),
    .s_tready       (pix_tready),
    .s_tlast        (s_pix_tlast),
    .s_tuser        (s_pix_tuser),
    .run            (run),
    .stripe_done    (stripe_done),
    .stripe_start   (stripe_start),
    .stripe_parity  (stripe_parity),
    .frame_error    (frame_error),
    .queue_space    (queue_space),
    .word_done      (pack_word_done),
    .word_valid     (ingest_word_valid),
    .word_pixels    (ingest_word_pixels),
    .word_frame     (ingest_word_frame),
    .word_bank      (ingest_word_bank),
    .word_index     (ingest_word_index),
    .word_row       (ingest_word_row),
    .word_column    (ingest_word_column),
    .word_parity    (ingest_word_parity),
    .word_frame_end (ingest_word_frame_end),
    .idle           (ingest_idle)
  );

  tce_accum u_accum (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .word_valid      (ingest_word_valid),
    .word_pixels     (ingest_word_pixels),
    .word_frame      (ingest_word_frame),
    .word_bank       (ingest_word_bank),
    .word_index      (ingest_word_index),
    .word_row        (ingest_word_row),
    .word_column     (ingest_word_column),
    .word_parity     (ingest_word_parity),
    .word_frame_end  (ingest_word_frame_end),
    .min_contrast    (min_contrast),
    .ridge_valid     (ridge_word_valid),
    .ridge_pixels    (ridge_word_pixels),
    .ridge_states    (ridge_word_states),
    .ridge_shift     (ridge_word_shift),
    .ridge_row       (ridge_word_row),
    .ridge_column    (ridge_word_column),
    .ridge_parity    (ridge_word_parity),
    .ridge_frame_end (ridge_word_frame_end),
    .idle            (accum_idle)
  );

  tce_ridge_pack u_ridge_pack (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .word_valid     (ridge_word_valid),
    .word_pixels    (ridge_word_pixels),
    .word_states    (ridge_word_states),
    .word_shift     (ridge_word_shift),
    .word_row       (ridge_word_row),
    .word_column    (ridge_word_column),
    .word_parity    (ridge_word_parity),
    .word_frame_end (ridge_word_frame_end),
    .write_valid    (pack_write_valid),
    .write_data     (pack_write_data),
    .word_done      (pack_word_done),
    .idle           (ridge_idle)
  );

  tce_peak_queue u_queue (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .write_valid (pack_write_valid),
    .write_data  (pack_write_data),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_ready  (pair_ready),
    .space       (queue_space),
    .idle        (queue_idle)
  );

  assign front_idle = ingest_idle & accum_idle & ridge_idle & queue_idle;

  // ---- end of front end ----

  tce_tri u_tri (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_ready     (pair_ready),
    .base_row0      (base_row0),
    .base_row1      (base_row1),
    .stripe_done    (stripe_done),
    .idle           (tri_idle),
    .m_tdata        (m_pt_tdata),
    .m_tvalid       (pt_tvalid),
    .m_tready       (m_pt_tready),
    .m_tlast        (m_pt_tlast),
    .tbl_request    (tbl_request),
    .tbl_write      (tbl_write),
    .tbl_plane      (tbl_plane),
    .tbl_address    (tbl_address),
    .tbl_write_data (tbl_write_data),
    .tbl_read_data  (tbl_read_data),
    .tbl_done       (tbl_done)
  );

  // no handshake completes while the logic behind a port is in reset
  assign s_pix_tready = pix_tready & core_reset_n;
  assign m_pt_tvalid = pt_tvalid & core_reset_n;
  assign s_axil_awready = axil_awready & axil_reset_n;
  assign s_axil_wready = axil_wready & axil_reset_n;
  assign s_axil_bvalid = axil_bvalid & axil_reset_n;
  assign s_axil_arready = axil_arready & axil_reset_n;
  assign s_axil_rvalid = axil_rvalid & axil_reset_n;

  // Scan chains are stitched after placement, and the clock gates' test
  // enables are tied to scan_en or test_mode there.
  assign scan_out = '0;

endmodule
