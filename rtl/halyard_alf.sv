// Halyard-ALF seam statistics block

module halyard_alf #(
  parameter int COLUMNS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         band_valid,
  output logic         band_ready,
  input  logic [127:0] band_data,
  input  logic         core_valid,
  output logic         core_ready,
  input  logic [63:0]  core_data,
  output logic         sol_valid,
  input  logic         sol_ready,
  output logic [255:0] sol_data,
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int PHASES = (90 + COLUMNS - 1) / COLUMNS;

  logic         clk_reset_n;
  logic         bridge_reset_in_n;
  logic         bridge_clk_reset_n;
  logic         bridge_cfg_reset_n;
  logic         reset;
  logic         bridge_clk_reset;
  logic         bridge_cfg_reset;

  logic         band_ready_q;
  logic         core_ready_q;
  logic         sol_valid_q;
  logic         csr_ack_q;

  logic [12:0]  pic_width;
  logic [12:0]  pic_height;
  logic [1:0]   ctu_size;
  logic [77:0]  seam_position;
  logic [5:0]   seam_horizontal;
  logic [5:0]   seam_enable;

  logic         smp_valid;
  logic         smp_ready;
  logic [143:0] smp_operand;
  logic [10:0]  smp_target;
  logic [19:0]  smp_energy;
  logic         smp_block_first;
  logic         smp_block_last;
  logic [4:0]   smp_class;
  logic         smp_skip;
  logic         smp_frame_last;
  logic [1:0]   smp_frame_tag;

  logic [1:0]   flush_valid;
  logic [1:0]   flush_ready;
  logic [4:0]   flush_class;
  logic [9:0]   flush_word;
  logic [269:0] flush_data;
  logic         flush_frame_done;
  logic [1:0]   flush_frame_tag;

  logic         clearing;
  logic         draining;
  logic         drain_done;
  logic         core_done;
  logic         core_beat_taken;
  logic         band_beat_taken;
  logic         band_occupied;
  logic         band_last_taken;
  logic         err_band_framing;
  logic         err_band_seam;
  logic         err_core_index;
  logic         err_tag_mismatch;
  logic         band_seek;
  logic         band_run;
  logic         core_seek;
  logic         core_run;
  logic         band_frame_end;
  logic         band_offer_valid;
  logic [1:0]   band_offer_tag;
  logic         core_frame_end;
  logic         core_offer_valid;
  logic [1:0]   core_offer_tag;
  logic         port_start;
  logic         port_no_seek;
  logic         ports_started;
  logic         band_seeking;
  logic         core_seeking;
  logic [15:0]  frames_dropped;

  logic         request_level;
  logic         acknowledge_level;
  logic         held_write;
  logic [7:0]   held_address;
  logic [31:0]  held_write_data;
  logic [31:0]  held_read_data;
  logic         access;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;

  // Reset synchronizers
  alf_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (clk_reset_n)
  );

  // Either reset clears both halves of the bridge
  assign bridge_reset_in_n = rst_n & cfg_rst_n;

  alf_reset_sync u_bridge_clk_reset_sync (
    .clk         (clk),
    .reset_in_n  (bridge_reset_in_n),
    .scan_mode   (scan_mode),
    .reset_out_n (bridge_clk_reset_n)
  );

  alf_reset_sync u_bridge_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (bridge_reset_in_n),
    .scan_mode   (scan_mode),
    .reset_out_n (bridge_cfg_reset_n)
  );

  assign reset = ~clk_reset_n;
  assign bridge_clk_reset = ~bridge_clk_reset_n;
  assign bridge_cfg_reset = ~bridge_cfg_reset_n;

  // Front end
  alf_front_end #(
    .PHASES (PHASES)
  ) u_front_end (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .band_valid       (band_valid),
    .band_ready       (band_ready_q),
    .band_data        (band_data),
    .port_enable      (band_run & ~clearing),
    .port_seek        (band_seek),
    .pic_width        (pic_width),
    .pic_height       (pic_height),
    .ctu_size         (ctu_size),
    .seam_position    (seam_position),
    .seam_horizontal  (seam_horizontal),
    .seam_enable      (seam_enable),
    .frame_resume     (drain_done),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_operand      (smp_operand),
    .smp_target       (smp_target),
    .smp_energy       (smp_energy),
    .smp_block_first  (smp_block_first),
    .smp_block_last   (smp_block_last),
    .smp_class        (smp_class),
    .smp_skip         (smp_skip),
    .smp_frame_last   (smp_frame_last),
    .smp_frame_tag    (smp_frame_tag),
    .band_beat_taken  (band_beat_taken),
    .band_occupied    (band_occupied),
    .band_last_taken  (band_last_taken),
    .err_band_framing (err_band_framing),
    .err_band_seam    (err_band_seam),
    .band_frame_end   (band_frame_end),
    .band_offer_valid (band_offer_valid),
    .band_offer_tag   (band_offer_tag)
  );

  // Multiply array
  alf_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_mac_array (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_operand      (smp_operand),
    .smp_target       (smp_target),
    .smp_energy       (smp_energy),
    .smp_block_first  (smp_block_first),
    .smp_block_last   (smp_block_last),
    .smp_class        (smp_class),
    .smp_skip         (smp_skip),
    .smp_frame_last   (smp_frame_last),
    .smp_frame_tag    (smp_frame_tag),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_class      (flush_class),
    .flush_word       (flush_word),
    .flush_data       (flush_data),
    .flush_frame_done (flush_frame_done),
    .flush_frame_tag  (flush_frame_tag),
    .array_busy       ()
  );

  // Accumulators, core sums and solver port
  alf_back_end u_back_end (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_class      (flush_class),
    .flush_word       (flush_word),
    .flush_data       (flush_data),
    .flush_frame_done (flush_frame_done),
    .flush_frame_tag  (flush_frame_tag),
    .core_valid       (core_valid),
    .core_ready       (core_ready_q),
    .core_data        (core_data),
    .sol_valid        (sol_valid_q),
    .sol_ready        (sol_ready),
    .sol_data         (sol_data),
    .clearing         (clearing),
    .draining         (draining),
    .drain_done       (drain_done),
    .band_done        (),
    .core_done        (core_done),
    .core_beat_taken  (core_beat_taken),
    .err_core_index   (err_core_index),
    .err_tag_mismatch (err_tag_mismatch),
    .core_seek        (core_seek),
    .core_run         (core_run),
    .core_frame_end   (core_frame_end),
    .core_offer_valid (core_offer_valid),
    .core_offer_tag   (core_offer_tag)
  );

  // Input port start and resynchronization
  alf_port_start u_port_start (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .start            (port_start),
    .no_seek          (port_no_seek),
    .band_frame_end   (band_frame_end),
    .band_offer_valid (band_offer_valid),
    .band_offer_tag   (band_offer_tag),
    .core_frame_end   (core_frame_end),
    .core_offer_valid (core_offer_valid),
    .core_offer_tag   (core_offer_tag),
    .band_seek        (band_seek),
    .band_run         (band_run),
    .core_seek        (core_seek),
    .core_run         (core_run),
    .started          (ports_started),
    .band_seeking     (band_seeking),
    .core_seeking     (core_seeking),
    .dropped          (frames_dropped)
  );

  // Registers
  alf_registers u_registers (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .access           (access),
    .write            (access_write),
    .address          (access_address),
    .write_data       (access_write_data),
    .read_data        (access_read_data),
    .clearing         (clearing),
    .draining         (draining),
    .drain_done       (drain_done),
    .band_last_taken  (band_last_taken),
    .core_done        (core_done),
    .band_beat_taken  (band_beat_taken),
    .core_beat_taken  (core_beat_taken),
    .band_occupied    (band_occupied),
    .err_band_framing (err_band_framing),
    .err_band_seam    (err_band_seam),
    .err_core_index   (err_core_index),
    .err_tag_mismatch (err_tag_mismatch),
    .started          (ports_started),
    .band_seeking     (band_seeking),
    .core_seeking     (core_seeking),
    .dropped          (frames_dropped),
    .start            (port_start),
    .no_seek          (port_no_seek),
    .pic_width        (pic_width),
    .pic_height       (pic_height),
    .ctu_size         (ctu_size),
    .seam_position    (seam_position),
    .seam_horizontal  (seam_horizontal),
    .seam_enable      (seam_enable)
  );

  // Register bridge
  alf_csr_bridge_cfg u_bridge_cfg (
    .cfg_clk           (cfg_clk),
    .reset             (bridge_cfg_reset),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack_q),
    .csr_rdata         (csr_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .held_read_data    (held_read_data)
  );

  alf_csr_bridge_clk u_bridge_clk (
    .clk               (clk),
    .reset             (bridge_clk_reset),
    .hold_off          (reset | clearing),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_write_data   (held_write_data),
    .acknowledge_level (acknowledge_level),
    .held_read_data    (held_read_data),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // Handshake outputs fall as soon as a reset pin falls, before the synchronizers act
  assign band_ready = band_ready_q & rst_n;
  assign core_ready = core_ready_q & rst_n;
  assign sol_valid = sol_valid_q & rst_n;
  assign csr_ack = csr_ack_q & bridge_reset_in_n;

  // Scan chains are stitched after placement
  assign scan_out = 16'h0000;

endmodule
