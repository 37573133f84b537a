// Hawfinch-ECC core

module hawfinch_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        rc_clk,
  input  logic [7:0]  rc_data,
  input  logic        rc_erasure,
  input  logic        rc_valid,
  input  logic        rc_block_start,

  input  logic        host_clk,
  output logic        host_clk_out,
  output logic [15:0] host_data,
  output logic        host_valid,
  output logic        host_last,
  input  logic        host_ready,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  // Clock roots and resets
  logic             rc_clk_root;
  logic             host_clk_root;
  logic             spi_sclk_root;
  logic             core_rst_n;
  logic             decoder_rst_n;
  logic             rc_rst_n;
  logic             host_rst_n;

  // Scan chain ends, connected when the chains are stitched
  logic [3:0]       scan_chain_end;
  logic [3:0]       decoder_scan_out;
  logic [15:0]      host_data_functional;

  // Deinterleaver
  logic             fill_ready;
  logic             fill_buffer;
  logic             fill_claim;
  logic             fill_done;
  logic             fill_abort;
  logic             filling_buffer;
  logic             ev_overflow;
  logic             ev_cut_block;
  logic             ev_long_block;
  logic             dil_bank_wr_valid;
  logic [1:0]       dil_bank_wr_bank;
  logic [9:0]       dil_bank_wr_addr;
  logic [1:0]       dil_bank_wr_lane;
  logic [7:0]       dil_bank_wr_symbol;
  logic             dil_flag_wr_valid;
  logic [9:0]       dil_flag_wr_addr;
  logic [31:0]      dil_flag_wr_data;
  logic [31:0]      dil_flag_wr_mask;
  logic             dil_bis_wr_valid;
  logic [7:0]       dil_bis_wr_addr;
  logic             dil_bis_wr_lane;
  logic [7:0]       dil_bis_wr_symbol;

  // Drain
  logic             drain_start;
  logic             drain_buffer;
  logic             drain_done;
  logic             drain_abort;
  logic             drain_rd_valid;
  logic [1:0]       drain_rd_bank;
  logic [9:0]       drain_rd_addr;
  logic [31:0]      drain_rd_data;
  logic [2:0]       drain_select_valid;
  logic [1:0]       drain_select_bank [3];
  logic             drain_select_buffer [3];

  // Register access
  logic             reg_req;
  logic             reg_write;
  logic [6:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [15:0]      reg_rdata;
  logic             ctrl_rc_reset;
  logic             ctrl_host_reset;
  logic             ctrl_decoder_reset;

  // Pass control
  logic             decoding_buffer;
  logic             pass_start;
  logic [2:0]       pass_number;
  logic             fix_enable;
  logic             block_decoded;
  logic             block_drained;
  logic [1:0]       drained_result;
  logic [2:0]       drained_passes;
  logic [15:0]      drained_corrected;
  logic [7:0]       drained_failed;
  logic             scan_busy;
  logic             distributor_empty;
  logic             flag_port_busy;
  logic             correction_taken;

  // Port A arbitration
  logic             fix_request_valid;
  logic [1:0]       fix_request_bank;
  logic [9:0]       fix_request_address;
  logic [3:0]       bank_grant;
  logic [3:0]       bank_command_valid;
  logic [3:0]       bank_command_fix;
  logic [3:0][9:0]  bank_command_address;
  logic [31:0]      bank_pattern [4];
  logic [3:0][31:0] buffer0_data;
  logic [3:0][31:0] buffer1_data;

  // Flag and burst-indicator memories
  logic             flag_read_valid;
  logic [9:0]       flag_read_address;
  logic [31:0]      flag_data;
  logic             flag_update_ready;
  logic             bis_read_valid;
  logic [7:0]       bis_read_address;
  logic [15:0]      bis_data;
  logic             bis_port_a_valid;
  logic [7:0]       bis_port_a_address;
  logic             bis_read_pending;
  logic             bis_capture_clk;
  logic             bis_port_b_valid;
  logic [7:0]       bis_port_b_address;
  logic [7:0]       bis_port_b_symbol;
  logic             bis_port_b_lane;
  logic [15:0]      bis_mem_read_data;

  // Partition ports
  logic             rd_ready;
  logic             rd_valid;
  logic             rd_first;
  logic [6:0]       rd_pair;
  logic [5:0]       rd_beat;
  logic [63:0]      rd_data;
  logic [31:0]      flag_rd_word;
  logic             flag_wr_valid;
  logic [8:0]       flag_wr_addr;
  logic [31:0]      flag_wr_data;
  logic             fix_valid;
  logic [7:0]       fix_row;
  logic [6:0]       fix_col;
  logic [7:0]       fix_value;
  logic             cw_valid;
  logic [7:0]       cw_index;
  logic [1:0]       cw_result;
  logic [4:0]       cw_count;
  logic             cw_pass_done;
  logic             cw_pass_clean;
  logic             cw_pass_fail;

  // Partition boundary registers
  logic             pass_start_q;
  logic [2:0]       pass_number_q;
  logic             fix_ready;
  logic             fix_ready_q;
  logic             flag_wr_ready_q;
  logic             rd_ready_q;
  logic             flag_wr_valid_q;
  logic [8:0]       flag_wr_addr_q;
  logic [31:0]      flag_wr_data_q;
  logic             fix_valid_q;
  logic [7:0]       fix_row_q;
  logic [6:0]       fix_col_q;
  logic [7:0]       fix_value_q;
  logic             cw_valid_q;
  logic [1:0]       cw_result_q;
  logic             cw_pass_done_q;
  logic             cw_pass_clean_q;
  logic             cw_pass_fail_q;

  // Clock muxes at the roots
  hawfinch_clock_mux u_rc_clock_mux (
    .functional_clk (rc_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (rc_clk_root)
  );

  hawfinch_clock_mux u_host_clock_mux (
    .functional_clk (host_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (host_clk_root)
  );

  hawfinch_clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (spi_sclk_root)
  );

  // Resets
  hawfinch_reset_control u_reset_control (
    .core_clk             (core_clk),
    .rc_clk               (rc_clk_root),
    .host_clk             (host_clk_root),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .ctrl_rc_reset        (ctrl_rc_reset),
    .ctrl_host_reset      (ctrl_host_reset),
    .ctrl_decoder_reset   (ctrl_decoder_reset),
    .core_rst_n           (core_rst_n),
    .decoder_rst_n        (decoder_rst_n),
    .rc_rst_n             (rc_rst_n),
    .host_rst_n           (host_rst_n)
  );

  // Read channel
  hawfinch_deinterleaver u_deinterleaver (
    .rc_clk             (rc_clk_root),
    .rc_rst_n           (rc_rst_n),
    .rc_data            (rc_data),
    .rc_erasure         (rc_erasure),
    .rc_valid           (rc_valid),
    .rc_block_start     (rc_block_start),
    .core_clk           (core_clk),
    .decoder_rst_n      (decoder_rst_n),
    .fill_ready         (fill_ready),
    .fill_buffer        (fill_buffer),
    .fill_claim         (fill_claim),
    .fill_done          (fill_done),
    .fill_abort         (fill_abort),
    .ev_overflow        (ev_overflow),
    .ev_cut_block       (ev_cut_block),
    .ev_long_block      (ev_long_block),
    .dil_bank_wr_valid  (dil_bank_wr_valid),
    .dil_bank_wr_bank   (dil_bank_wr_bank),
    .dil_bank_wr_addr   (dil_bank_wr_addr),
    .dil_bank_wr_lane   (dil_bank_wr_lane),
    .dil_bank_wr_symbol (dil_bank_wr_symbol),
    .dil_flag_wr_valid  (dil_flag_wr_valid),
    .dil_flag_wr_addr   (dil_flag_wr_addr),
    .dil_flag_wr_data   (dil_flag_wr_data),
    .dil_flag_wr_mask   (dil_flag_wr_mask),
    .dil_bis_wr_valid   (dil_bis_wr_valid),
    .dil_bis_wr_addr    (dil_bis_wr_addr),
    .dil_bis_wr_lane    (dil_bis_wr_lane),
    .dil_bis_wr_symbol  (dil_bis_wr_symbol)
  );

  // Host drain
  hawfinch_drain u_drain (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .decoder_rst_n        (decoder_rst_n),
    .drain_start          (drain_start),
    .drain_buffer         (drain_buffer),
    .drain_done           (drain_done),
    .drain_abort          (drain_abort),
    .drain_rd_valid       (drain_rd_valid),
    .drain_rd_bank        (drain_rd_bank),
    .drain_rd_addr        (drain_rd_addr),
    .drain_rd_data        (drain_rd_data),
    .host_clk             (host_clk_root),
    .host_rst_n           (host_rst_n),
    .host_ready           (host_ready),
    .host_clk_out         (host_clk_out),
    .host_data            (host_data_functional),
    .host_valid           (host_valid),
    .host_last            (host_last)
  );

  // Put the scan chain ends on the host data pads in test mode
  assign scan_chain_end = 4'b0000;
  assign host_data[15:4] = host_data_functional[15:4];
  // Keep the scan-out select as a cell so that the chain ends survive synthesis for the stitching step
  for (genvar k = 0; k < 4; k++) begin : g_scan_out
    sg13g2_mux2_1 u_scan_mux (
      .A0 (host_data_functional[k]),
      .A1 (scan_chain_end[k]),
      .S  (test_mode),
      .X  (host_data[k])
    );
  end

  // Return drain reads four cycles after the request
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      drain_select_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        drain_select_bank[i] <= '0;
        drain_select_buffer[i] <= 1'b0;
      end
    end else begin
      drain_select_valid <= {drain_select_valid[1:0], drain_rd_valid};
      drain_select_bank[0] <= drain_rd_bank;
      drain_select_buffer[0] <= drain_buffer;
      for (int i = 1; i < 3; i++) begin
        drain_select_bank[i] <= drain_select_bank[i-1];
        drain_select_buffer[i] <= drain_select_buffer[i-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain_select_valid[2]) begin
      drain_rd_data <= drain_select_buffer[2] ? buffer1_data[drain_select_bank[2]] : buffer0_data[drain_select_bank[2]];
    end
  end

  // SPI and registers
  hawfinch_spi_bridge u_spi_bridge (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spi_sclk   (spi_sclk_root),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  hawfinch_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .ev_overflow        (ev_overflow),
    .ev_cut_block       (ev_cut_block),
    .ev_long_block      (ev_long_block),
    .ev_drain_abandoned (drain_abort),
    .ev_block_decoded   (block_decoded),
    .ev_block_drained   (block_drained),
    .drained_result     (drained_result),
    .drained_passes     (drained_passes),
    .drained_corrected  (drained_corrected),
    .drained_failed     (drained_failed),
    .ctrl_rc_reset      (ctrl_rc_reset),
    .ctrl_host_reset    (ctrl_host_reset),
    .ctrl_decoder_reset (ctrl_decoder_reset),
    .irq                (irq)
  );

  // Buffers and passes
  hawfinch_pass_controller u_pass_controller (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .report_rst_n      (core_rst_n),
    .fill_ready        (fill_ready),
    .fill_buffer       (fill_buffer),
    .fill_claim        (fill_claim),
    .fill_done         (fill_done),
    .fill_abort        (fill_abort),
    .filling_buffer    (filling_buffer),
    .drain_start       (drain_start),
    .drain_buffer      (drain_buffer),
    .drain_done        (drain_done),
    .drain_abort       (drain_abort),
    .decoding_buffer   (decoding_buffer),
    .pass_start        (pass_start),
    .pass_number       (pass_number),
    .fix_enable        (fix_enable),
    .cw_valid          (cw_valid_q),
    .cw_result         (cw_result_q),
    .cw_pass_done      (cw_pass_done_q),
    .cw_pass_clean     (cw_pass_clean_q),
    .cw_pass_fail      (cw_pass_fail_q),
    .correction_taken  (correction_taken),
    .scan_busy         (scan_busy),
    .distributor_empty (distributor_empty),
    .flag_port_busy    (flag_port_busy),
    .block_decoded     (block_decoded),
    .block_drained     (block_drained),
    .drained_result    (drained_result),
    .drained_passes    (drained_passes),
    .drained_corrected (drained_corrected),
    .drained_failed    (drained_failed)
  );

  hawfinch_scan_sequencer u_scan_sequencer (
    .clk                  (core_clk),
    .rst_n                (decoder_rst_n),
    .start                (pass_start),
    .pass_number          (pass_number),
    .buffer               (decoding_buffer),
    .busy                 (scan_busy),
    .rd_ready             (rd_ready_q),
    .fix_request_valid    (fix_request_valid),
    .fix_request_bank     (fix_request_bank),
    .fix_request_address  (fix_request_address),
    .bank_grant           (bank_grant),
    .bank_command_valid   (bank_command_valid),
    .bank_command_fix     (bank_command_fix),
    .bank_command_address (bank_command_address),
    .flag_read_valid      (flag_read_valid),
    .flag_read_address    (flag_read_address),
    .bis_read_valid       (bis_read_valid),
    .bis_read_address     (bis_read_address),
    .buffer0_data         (buffer0_data),
    .buffer1_data         (buffer1_data),
    .flag_data            (flag_data),
    .bis_data             (bis_data),
    .rd_valid             (rd_valid),
    .rd_first             (rd_first),
    .rd_pair              (rd_pair),
    .rd_beat              (rd_beat),
    .rd_data              (rd_data),
    .flag_rd_word         (flag_rd_word)
  );

  hawfinch_correction_distributor u_correction_distributor (
    .clk              (core_clk),
    .rst_n            (decoder_rst_n),
    .scan_en          (scan_en),
    .fix_valid        (fix_valid_q),
    .fix_row          (fix_row_q),
    .fix_col          (fix_col_q),
    .fix_value        (fix_value_q),
    .fix_enable       (fix_enable),
    .fix_ready        (fix_ready),
    .request_valid    (fix_request_valid),
    .request_bank     (fix_request_bank),
    .request_address  (fix_request_address),
    .bank_grant       (bank_grant),
    .bank_pattern     (bank_pattern),
    .correction_taken (correction_taken),
    .empty            (distributor_empty)
  );

  // Buffer 0, bank 0
  logic        buf0_bank0_read_enable;
  logic [9:0]  buf0_bank0_read_address;
  logic [31:0] buf0_bank0_read_data;
  logic        buf0_bank0_write_enable;
  logic [9:0]  buf0_bank0_write_address;
  logic [31:0] buf0_bank0_write_data;
  logic [31:0] buf0_bank0_write_mask;

  hawfinch_bank_station u_buf0_station0 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[0] && (decoding_buffer == 1'b0)),
    .command_fix       (bank_command_fix[0]),
    .command_address   (bank_command_address[0]),
    .fix_pattern       (bank_pattern[0]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd0) && (drain_buffer == 1'b0)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd0) && (filling_buffer == 1'b0)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer0_data[0]),
    .mem_read_enable   (buf0_bank0_read_enable),
    .mem_read_address  (buf0_bank0_read_address),
    .mem_read_data     (buf0_bank0_read_data),
    .mem_write_enable  (buf0_bank0_write_enable),
    .mem_write_address (buf0_bank0_write_address),
    .mem_write_data    (buf0_bank0_write_data),
    .mem_write_mask    (buf0_bank0_write_mask)
  );

  hawfinch_sram_1024x32 u_buf0_bank0 (
    .clk           (core_clk),
    .read_enable   (buf0_bank0_read_enable),
    .read_address  (buf0_bank0_read_address),
    .read_data     (buf0_bank0_read_data),
    .write_enable  (buf0_bank0_write_enable),
    .write_address (buf0_bank0_write_address),
    .write_data    (buf0_bank0_write_data),
    .write_mask    (buf0_bank0_write_mask)
  );

  // Buffer 0, bank 1
  logic        buf0_bank1_read_enable;
  logic [9:0]  buf0_bank1_read_address;
  logic [31:0] buf0_bank1_read_data;
  logic        buf0_bank1_write_enable;
  logic [9:0]  buf0_bank1_write_address;
  logic [31:0] buf0_bank1_write_data;
  logic [31:0] buf0_bank1_write_mask;

  hawfinch_bank_station u_buf0_station1 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[1] && (decoding_buffer == 1'b0)),
    .command_fix       (bank_command_fix[1]),
    .command_address   (bank_command_address[1]),
    .fix_pattern       (bank_pattern[1]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd1) && (drain_buffer == 1'b0)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd1) && (filling_buffer == 1'b0)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer0_data[1]),
    .mem_read_enable   (buf0_bank1_read_enable),
    .mem_read_address  (buf0_bank1_read_address),
    .mem_read_data     (buf0_bank1_read_data),
    .mem_write_enable  (buf0_bank1_write_enable),
    .mem_write_address (buf0_bank1_write_address),
    .mem_write_data    (buf0_bank1_write_data),
    .mem_write_mask    (buf0_bank1_write_mask)
  );

  hawfinch_sram_1024x32 u_buf0_bank1 (
    .clk           (core_clk),
    .read_enable   (buf0_bank1_read_enable),
    .read_address  (buf0_bank1_read_address),
    .read_data     (buf0_bank1_read_data),
    .write_enable  (buf0_bank1_write_enable),
    .write_address (buf0_bank1_write_address),
    .write_data    (buf0_bank1_write_data),
    .write_mask    (buf0_bank1_write_mask)
  );

  // Buffer 0, bank 2
  logic        buf0_bank2_read_enable;
  logic [9:0]  buf0_bank2_read_address;
  logic [31:0] buf0_bank2_read_data;
  logic        buf0_bank2_write_enable;
  logic [9:0]  buf0_bank2_write_address;
  logic [31:0] buf0_bank2_write_data;
  logic [31:0] buf0_bank2_write_mask;

  hawfinch_bank_station u_buf0_station2 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[2] && (decoding_buffer == 1'b0)),
    .command_fix       (bank_command_fix[2]),
    .command_address   (bank_command_address[2]),
    .fix_pattern       (bank_pattern[2]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd2) && (drain_buffer == 1'b0)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd2) && (filling_buffer == 1'b0)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer0_data[2]),
    .mem_read_enable   (buf0_bank2_read_enable),
    .mem_read_address  (buf0_bank2_read_address),
    .mem_read_data     (buf0_bank2_read_data),
    .mem_write_enable  (buf0_bank2_write_enable),
    .mem_write_address (buf0_bank2_write_address),
    .mem_write_data    (buf0_bank2_write_data),
    .mem_write_mask    (buf0_bank2_write_mask)
  );

  hawfinch_sram_1024x32 u_buf0_bank2 (
    .clk           (core_clk),
    .read_enable   (buf0_bank2_read_enable),
    .read_address  (buf0_bank2_read_address),
    .read_data     (buf0_bank2_read_data),
    .write_enable  (buf0_bank2_write_enable),
    .write_address (buf0_bank2_write_address),
    .write_data    (buf0_bank2_write_data),
    .write_mask    (buf0_bank2_write_mask)
  );

  // Buffer 0, bank 3
  logic        buf0_bank3_read_enable;
  logic [9:0]  buf0_bank3_read_address;
  logic [31:0] buf0_bank3_read_data;
  logic        buf0_bank3_write_enable;
  logic [9:0]  buf0_bank3_write_address;
  logic [31:0] buf0_bank3_write_data;
  logic [31:0] buf0_bank3_write_mask;

  hawfinch_bank_station u_buf0_station3 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[3] && (decoding_buffer == 1'b0)),
    .command_fix       (bank_command_fix[3]),
    .command_address   (bank_command_address[3]),
    .fix_pattern       (bank_pattern[3]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd3) && (drain_buffer == 1'b0)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd3) && (filling_buffer == 1'b0)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer0_data[3]),
    .mem_read_enable   (buf0_bank3_read_enable),
    .mem_read_address  (buf0_bank3_read_address),
    .mem_read_data     (buf0_bank3_read_data),
    .mem_write_enable  (buf0_bank3_write_enable),
    .mem_write_address (buf0_bank3_write_address),
    .mem_write_data    (buf0_bank3_write_data),
    .mem_write_mask    (buf0_bank3_write_mask)
  );

  hawfinch_sram_1024x32 u_buf0_bank3 (
    .clk           (core_clk),
    .read_enable   (buf0_bank3_read_enable),
    .read_address  (buf0_bank3_read_address),
    .read_data     (buf0_bank3_read_data),
    .write_enable  (buf0_bank3_write_enable),
    .write_address (buf0_bank3_write_address),
    .write_data    (buf0_bank3_write_data),
    .write_mask    (buf0_bank3_write_mask)
  );

  // Buffer 1, bank 0
  logic        buf1_bank0_read_enable;
  logic [9:0]  buf1_bank0_read_address;
  logic [31:0] buf1_bank0_read_data;
  logic        buf1_bank0_write_enable;
  logic [9:0]  buf1_bank0_write_address;
  logic [31:0] buf1_bank0_write_data;
  logic [31:0] buf1_bank0_write_mask;

  hawfinch_bank_station u_buf1_station0 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[0] && (decoding_buffer == 1'b1)),
    .command_fix       (bank_command_fix[0]),
    .command_address   (bank_command_address[0]),
    .fix_pattern       (bank_pattern[0]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd0) && (drain_buffer == 1'b1)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd0) && (filling_buffer == 1'b1)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer1_data[0]),
    .mem_read_enable   (buf1_bank0_read_enable),
    .mem_read_address  (buf1_bank0_read_address),
    .mem_read_data     (buf1_bank0_read_data),
    .mem_write_enable  (buf1_bank0_write_enable),
    .mem_write_address (buf1_bank0_write_address),
    .mem_write_data    (buf1_bank0_write_data),
    .mem_write_mask    (buf1_bank0_write_mask)
  );

  hawfinch_sram_1024x32 u_buf1_bank0 (
    .clk           (core_clk),
    .read_enable   (buf1_bank0_read_enable),
    .read_address  (buf1_bank0_read_address),
    .read_data     (buf1_bank0_read_data),
    .write_enable  (buf1_bank0_write_enable),
    .write_address (buf1_bank0_write_address),
    .write_data    (buf1_bank0_write_data),
    .write_mask    (buf1_bank0_write_mask)
  );

  // Buffer 1, bank 1
  logic        buf1_bank1_read_enable;
  logic [9:0]  buf1_bank1_read_address;
  logic [31:0] buf1_bank1_read_data;
  logic        buf1_bank1_write_enable;
  logic [9:0]  buf1_bank1_write_address;
  logic [31:0] buf1_bank1_write_data;
  logic [31:0] buf1_bank1_write_mask;

  hawfinch_bank_station u_buf1_station1 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[1] && (decoding_buffer == 1'b1)),
    .command_fix       (bank_command_fix[1]),
    .command_address   (bank_command_address[1]),
    .fix_pattern       (bank_pattern[1]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd1) && (drain_buffer == 1'b1)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd1) && (filling_buffer == 1'b1)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer1_data[1]),
    .mem_read_enable   (buf1_bank1_read_enable),
    .mem_read_address  (buf1_bank1_read_address),
    .mem_read_data     (buf1_bank1_read_data),
    .mem_write_enable  (buf1_bank1_write_enable),
    .mem_write_address (buf1_bank1_write_address),
    .mem_write_data    (buf1_bank1_write_data),
    .mem_write_mask    (buf1_bank1_write_mask)
  );

  hawfinch_sram_1024x32 u_buf1_bank1 (
    .clk           (core_clk),
    .read_enable   (buf1_bank1_read_enable),
    .read_address  (buf1_bank1_read_address),
    .read_data     (buf1_bank1_read_data),
    .write_enable  (buf1_bank1_write_enable),
    .write_address (buf1_bank1_write_address),
    .write_data    (buf1_bank1_write_data),
    .write_mask    (buf1_bank1_write_mask)
  );

  // Buffer 1, bank 2
  logic        buf1_bank2_read_enable;
  logic [9:0]  buf1_bank2_read_address;
  logic [31:0] buf1_bank2_read_data;
  logic        buf1_bank2_write_enable;
  logic [9:0]  buf1_bank2_write_address;
  logic [31:0] buf1_bank2_write_data;
  logic [31:0] buf1_bank2_write_mask;

  hawfinch_bank_station u_buf1_station2 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[2] && (decoding_buffer == 1'b1)),
    .command_fix       (bank_command_fix[2]),
    .command_address   (bank_command_address[2]),
    .fix_pattern       (bank_pattern[2]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd2) && (drain_buffer == 1'b1)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd2) && (filling_buffer == 1'b1)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer1_data[2]),
    .mem_read_enable   (buf1_bank2_read_enable),
    .mem_read_address  (buf1_bank2_read_address),
    .mem_read_data     (buf1_bank2_read_data),
    .mem_write_enable  (buf1_bank2_write_enable),
    .mem_write_address (buf1_bank2_write_address),
    .mem_write_data    (buf1_bank2_write_data),
    .mem_write_mask    (buf1_bank2_write_mask)
  );

  hawfinch_sram_1024x32 u_buf1_bank2 (
    .clk           (core_clk),
    .read_enable   (buf1_bank2_read_enable),
    .read_address  (buf1_bank2_read_address),
    .read_data     (buf1_bank2_read_data),
    .write_enable  (buf1_bank2_write_enable),
    .write_address (buf1_bank2_write_address),
    .write_data    (buf1_bank2_write_data),
    .write_mask    (buf1_bank2_write_mask)
  );

  // Buffer 1, bank 3
  logic        buf1_bank3_read_enable;
  logic [9:0]  buf1_bank3_read_address;
  logic [31:0] buf1_bank3_read_data;
  logic        buf1_bank3_write_enable;
  logic [9:0]  buf1_bank3_write_address;
  logic [31:0] buf1_bank3_write_data;
  logic [31:0] buf1_bank3_write_mask;

  hawfinch_bank_station u_buf1_station3 (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .command_valid     (bank_command_valid[3] && (decoding_buffer == 1'b1)),
    .command_fix       (bank_command_fix[3]),
    .command_address   (bank_command_address[3]),
    .fix_pattern       (bank_pattern[3]),
    .drain_valid       (drain_rd_valid && (drain_rd_bank == 2'd3) && (drain_buffer == 1'b1)),
    .drain_address     (drain_rd_addr),
    .fill_valid        (dil_bank_wr_valid && (dil_bank_wr_bank == 2'd3) && (filling_buffer == 1'b1)),
    .fill_address      (dil_bank_wr_addr),
    .fill_lane         (dil_bank_wr_lane),
    .fill_symbol       (dil_bank_wr_symbol),
    .read_data         (buffer1_data[3]),
    .mem_read_enable   (buf1_bank3_read_enable),
    .mem_read_address  (buf1_bank3_read_address),
    .mem_read_data     (buf1_bank3_read_data),
    .mem_write_enable  (buf1_bank3_write_enable),
    .mem_write_address (buf1_bank3_write_address),
    .mem_write_data    (buf1_bank3_write_data),
    .mem_write_mask    (buf1_bank3_write_mask)
  );

  hawfinch_sram_1024x32 u_buf1_bank3 (
    .clk           (core_clk),
    .read_enable   (buf1_bank3_read_enable),
    .read_address  (buf1_bank3_read_address),
    .read_data     (buf1_bank3_read_data),
    .write_enable  (buf1_bank3_write_enable),
    .write_address (buf1_bank3_write_address),
    .write_data    (buf1_bank3_write_data),
    .write_mask    (buf1_bank3_write_mask)
  );

  // Flag memory
  logic        flags_read_enable;
  logic [9:0]  flags_read_address;
  logic [31:0] flags_read_data;
  logic        flags_write_enable;
  logic [9:0]  flags_write_address;
  logic [31:0] flags_write_data;
  logic [31:0] flags_write_mask;

  hawfinch_flag_port u_flag_port (
    .clk               (core_clk),
    .rst_n             (decoder_rst_n),
    .scan_en           (scan_en),
    .fill_valid        (dil_flag_wr_valid),
    .fill_address      (dil_flag_wr_addr),
    .fill_data         (dil_flag_wr_data),
    .fill_mask         (dil_flag_wr_mask),
    .update_valid      (flag_wr_valid_q),
    .update_address    ({decoding_buffer, flag_wr_addr_q}),
    .update_data       (flag_wr_data_q),
    .update_ready      (flag_update_ready),
    .read_valid        (flag_read_valid),
    .read_address      (flag_read_address),
    .read_data         (flag_data),
    .busy              (flag_port_busy),
    .mem_read_enable   (flags_read_enable),
    .mem_read_address  (flags_read_address),
    .mem_read_data     (flags_read_data),
    .mem_write_enable  (flags_write_enable),
    .mem_write_address (flags_write_address),
    .mem_write_data    (flags_write_data),
    .mem_write_mask    (flags_write_mask)
  );

  hawfinch_sram_1024x32 u_flags (
    .clk           (core_clk),
    .read_enable   (flags_read_enable),
    .read_address  (flags_read_address),
    .read_data     (flags_read_data),
    .write_enable  (flags_write_enable),
    .write_address (flags_write_address),
    .write_data    (flags_write_data),
    .write_mask    (flags_write_mask)
  );

  // Burst-indicator memory ports
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      bis_port_a_valid <= 1'b0;
      bis_port_a_address <= '0;
      bis_read_pending <= 1'b0;
      bis_port_b_valid <= 1'b0;
      bis_port_b_address <= '0;
      bis_port_b_symbol <= '0;
      bis_port_b_lane <= 1'b0;
    end else begin
      bis_port_a_valid <= bis_read_valid;
      bis_port_a_address <= bis_read_address;
      bis_read_pending <= bis_port_a_valid;
      bis_port_b_valid <= dil_bis_wr_valid;
      bis_port_b_address <= dil_bis_wr_addr;
      bis_port_b_symbol <= dil_bis_wr_symbol;
      bis_port_b_lane <= dil_bis_wr_lane;
    end
  end

  hawfinch_clock_gate u_bis_capture_gate (
    .clk         (core_clk),
    .enable      (bis_read_pending),
    .test_enable (scan_en),
    .gated_clk   (bis_capture_clk)
  );

  always_ff @(posedge bis_capture_clk) begin
    bis_data <= bis_mem_read_data;
  end

  hawfinch_sram_256x16 u_bis (
    .clk           (core_clk),
    .read_enable   (bis_port_a_valid),
    .read_address  (bis_port_a_address),
    .read_data     (bis_mem_read_data),
    .write_enable  (bis_port_b_valid),
    .write_address (bis_port_b_address),
    .write_data    ({2{bis_port_b_symbol}}),
    .write_mask    ({{8{bis_port_b_lane}}, {8{~bis_port_b_lane}}})
  );

  // Register partition inputs at its edge
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      pass_start_q <= 1'b0;
      pass_number_q <= '0;
      fix_ready_q <= 1'b0;
      flag_wr_ready_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      pass_number_q <= pass_number;
      fix_ready_q <= fix_ready;
      flag_wr_ready_q <= flag_update_ready;
    end
  end

  // Register partition outputs at its edge
  always_ff @(posedge core_clk or negedge decoder_rst_n) begin
    if (!decoder_rst_n) begin
      rd_ready_q <= 1'b0;
      flag_wr_valid_q <= 1'b0;
      fix_valid_q <= 1'b0;
      cw_valid_q <= 1'b0;
      cw_pass_done_q <= 1'b0;
    end else begin
      rd_ready_q <= rd_ready;
      flag_wr_valid_q <= flag_wr_valid;
      fix_valid_q <= fix_valid;
      cw_valid_q <= cw_valid;
      cw_pass_done_q <= cw_pass_done;
    end
  end

  always_ff @(posedge core_clk) begin
    flag_wr_addr_q <= flag_wr_addr;
    flag_wr_data_q <= flag_wr_data;
    fix_row_q <= fix_row;
    fix_col_q <= fix_col;
    fix_value_q <= fix_value;
    cw_result_q <= cw_result;
    cw_pass_clean_q <= cw_pass_clean;
    cw_pass_fail_q <= cw_pass_fail;
  end

  // Decoder partition
  hawfinch_decoder u_decoder (
    .core_clk      (core_clk),
    .rst_n         (decoder_rst_n),
    .scan_en       (scan_en),
    .scan_in       (4'b0000),
    .scan_out      (decoder_scan_out),
    .pass_start    (pass_start_q),
    .pass_number   (pass_number_q),
    .rd_ready      (rd_ready),
    .rd_valid      (rd_valid),
    .rd_first      (rd_first),
    .rd_pair       (rd_pair),
    .rd_beat       (rd_beat),
    .rd_data       (rd_data),
    .flag_rd_word  (flag_rd_word),
    .flag_wr_valid (flag_wr_valid),
    .flag_wr_addr  (flag_wr_addr),
    .flag_wr_data  (flag_wr_data),
    .flag_wr_ready (flag_wr_ready_q),
    .fix_valid     (fix_valid),
    .fix_row       (fix_row),
    .fix_col       (fix_col),
    .fix_value     (fix_value),
    .fix_ready     (fix_ready_q),
    .cw_valid      (cw_valid),
    .cw_index      (cw_index),
    .cw_result     (cw_result),
    .cw_count      (cw_count),
    .cw_pass_done  (cw_pass_done),
    .cw_pass_clean (cw_pass_clean),
    .cw_pass_fail  (cw_pass_fail)
  );

endmodule
