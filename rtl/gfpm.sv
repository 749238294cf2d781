// Eight-client GFP-F multiplexer for one ODU4 payload.
module gfpm #(
  parameter int PREFETCH_DEPTH = 12
) (
  // CLIENTS
  input  logic [7:0]   client_valid,
  input  logic [7:0]   client_sop,
  input  logic [7:0]   client_eop,
  input  logic [7:0]   client_bad,
  output logic [7:0]   client_ready,
  input  logic [31:0]  client_bytes,
  input  logic [511:0] client_data,

  // FRAMER
  input  logic         odu_enable,
  output logic [127:0] odu_data,

  // AHB-LITE
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,

  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                core_rst_n_sync;
  logic                hresetn_sync;
  logic                core_reset;
  logic                fabric_reset;

  logic [7:0]          client_enable;
  logic [7:0][15:0]    quantum;
  logic [7:0][7:0]     channel_id;
  logic [7:0]          count_accepted;
  logic [7:0]          count_dropped_bad;
  logic [7:0]          count_dropped_length;
  logic [7:0]          client_idle;
  logic                egress_idle;
  logic [7:0]          frame_started;
  logic [10:0]         frame_started_length;
  logic [2:0]          idle_started;
  logic                bist_start;
  logic                bist_busy;
  logic [7:0]          bist_done;
  logic [7:0][2:0]     bist_fail;

  logic [7:0]          desc_valid;
  logic [7:0][6:0]     desc_start;
  logic [7:0][10:0]    desc_length;
  logic [7:0][23:0]    desc_tail;
  logic [7:0]          desc_pop;
  logic [7:0]          buf_read;
  logic [6:0]          buf_read_addr;
  logic [7:0][127:0]   buf_rdata;

  logic                take;
  logic                pick_valid;
  logic                offer_valid;
  logic [7:0]          offer_select;
  logic [6:0]          offer_start;
  logic [2:0]          frame_client;
  logic [6:0]          frame_reads;
  logic [10:0]         frame_length;
  logic [23:0]         frame_tail;
  logic                header_space;
  logic                prefetch_write_valid;
  logic [127:0]        prefetch_write_data;
  logic                prefetch_write_last;
  logic                prefetch_pop;
  logic [127:0]        prefetch_head_data;
  logic                prefetch_head_last;
  logic                prefetch_head_valid;
  logic                prefetch_next_valid;
  logic                frame_start;
  logic                header_valid;
  logic [95:0]         header_bytes;
  logic [10:0]         header_length;
  logic [23:0]         header_tail;
  logic [2:0]          header_client;
  logic                packed_valid;
  logic [127:0]        packed_data;
  logic [4:0]          packed_core_start;
  logic [4:0]          packed_core_end;

  logic                bridge_request;
  logic [9:0]          bridge_address;
  logic                bridge_write;
  logic [31:0]         bridge_wdata;
  logic                bridge_acknowledge;
  logic [31:0]         bridge_rdata;
  logic                bridge_error;
  logic                bridge_core_up;
  logic                reg_read;
  logic                reg_write;
  logic [9:0]          reg_address;
  logic [31:0]         reg_wdata;
  logic                reg_done;
  logic [31:0]         reg_rdata;
  logic                reg_error;

  // RESETS
  // In test_mode each reset follows its pin, so the tester controls it past the synchronizer.
  gfpm_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  gfpm_sync u_fabric_reset_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign core_reset = test_mode ? !core_rst_n : !core_rst_n_sync;
  assign fabric_reset = test_mode ? !hresetn : !hresetn_sync;

  // CLIENT SIDE
  for (genvar c = 0; c < 8; c++) begin : g_client
    logic        load_high;
    logic        load_low;
    logic [63:0] write_data;
    logic        write;
    logic [6:0]  write_address;
    logic [6:0]  free_address;
    logic        push;
    logic [41:0] push_descriptor;
    logic        queue_empty;
    logic        bist_select;
    logic        bist_read;
    logic        bist_write;
    logic [6:0]  bist_address;
    logic        bist_data;
    logic        bist_desc_read;
    logic        bist_desc_write;
    logic        bist_compare;
    logic        bist_desc_compare;
    logic        bist_expect;
    logic        bist_clear;
    logic        fail_high;
    logic        fail_low;
    logic        fail_desc;

    gfpm_ingress u_ingress (
      .clk                  (core_clk),
      .core_reset           (core_reset),
      .client_valid         (client_valid[c]),
      .client_sop           (client_sop[c]),
      .client_eop           (client_eop[c]),
      .client_bad           (client_bad[c]),
      .client_bytes         (client_bytes[4*c +: 3]),
      .client_data          (client_data[64*c +: 64]),
      .client_ready         (client_ready[c]),
      .client_enable        (client_enable[c]),
      .bist_busy            (bist_busy),
      .count_accepted       (count_accepted[c]),
      .count_dropped_bad    (count_dropped_bad[c]),
      .count_dropped_length (count_dropped_length[c]),
      .client_idle          (client_idle[c]),
      .load_high            (load_high),
      .load_low             (load_low),
      .write_data           (write_data),
      .write                (write),
      .write_address        (write_address),
      .free_address         (free_address),
      .push                 (push),
      .push_descriptor      (push_descriptor),
      .queue_empty          (queue_empty)
    );

    gfpm_buffer u_buffer (
      .clk            (core_clk),
      .core_reset     (core_reset),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .load_high      (load_high),
      .load_low       (load_low),
      .write_data     (write_data),
      .write          (write),
      .write_address  (write_address),
      .free_address   (free_address),
      .buf_read       (buf_read[c]),
      .buf_read_addr  (buf_read_addr),
      .buf_rdata      (buf_rdata[c]),
      .bist_select    (bist_select),
      .bist_read      (bist_read),
      .bist_write     (bist_write),
      .bist_address   (bist_address),
      .bist_data      (bist_data),
      .bist_compare   (bist_compare),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_clear),
      .bist_fail_high (fail_high),
      .bist_fail_low  (fail_low)
    );

    gfpm_desc_queue u_desc_queue (
      .clk             (core_clk),
      .core_reset      (core_reset),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .push            (push),
      .push_descriptor (push_descriptor),
      .queue_empty     (queue_empty),
      .desc_valid      (desc_valid[c]),
      .desc_start      (desc_start[c]),
      .desc_length     (desc_length[c]),
      .desc_tail       (desc_tail[c]),
      .desc_pop        (desc_pop[c]),
      .bist_select     (bist_select),
      .bist_read       (bist_desc_read),
      .bist_write      (bist_desc_write),
      .bist_address    (bist_address[4:0]),
      .bist_data       (bist_data),
      .bist_compare    (bist_desc_compare),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .bist_fail       (fail_desc)
    );

    gfpm_mbist u_mbist (
      .clk               (core_clk),
      .core_reset        (core_reset),
      .bist_start        (bist_start),
      .bist_done         (bist_done[c]),
      .bist_fail         (bist_fail[c]),
      .bist_select       (bist_select),
      .bist_read         (bist_read),
      .bist_write        (bist_write),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_desc_read    (bist_desc_read),
      .bist_desc_write   (bist_desc_write),
      .bist_compare      (bist_compare),
      .bist_desc_compare (bist_desc_compare),
      .bist_expect       (bist_expect),
      .bist_clear        (bist_clear),
      .fail_high         (fail_high),
      .fail_low          (fail_low),
      .fail_desc         (fail_desc)
    );
  end

  // EGRESS
  gfpm_scheduler u_scheduler (
    .clk          (core_clk),
    .core_reset   (core_reset),
    .bist_busy    (bist_busy),
    .desc_valid   (desc_valid),
    .desc_start   (desc_start),
    .desc_length  (desc_length),
    .desc_tail    (desc_tail),
    .desc_pop     (desc_pop),
    .quantum      (quantum),
    .take         (take),
    .pick_valid   (pick_valid),
    .offer_valid  (offer_valid),
    .offer_select (offer_select),
    .offer_start  (offer_start),
    .frame_client (frame_client),
    .frame_reads  (frame_reads),
    .frame_length (frame_length),
    .frame_tail   (frame_tail)
  );

  gfpm_reader #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_reader (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .pick_valid    (pick_valid),
    .offer_valid   (offer_valid),
    .offer_select  (offer_select),
    .offer_start   (offer_start),
    .frame_reads   (frame_reads),
    .header_space  (header_space),
    .take          (take),
    .buf_read      (buf_read),
    .buf_read_addr (buf_read_addr),
    .buf_rdata     (buf_rdata),
    .write_valid   (prefetch_write_valid),
    .write_data    (prefetch_write_data),
    .write_last    (prefetch_write_last),
    .pop           (prefetch_pop),
    .head_valid    (prefetch_head_valid),
    .egress_idle   (egress_idle)
  );

  gfpm_prefetch #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_prefetch (
    .clk         (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_valid (prefetch_write_valid),
    .write_data  (prefetch_write_data),
    .write_last  (prefetch_write_last),
    .pop         (prefetch_pop),
    .head_data   (prefetch_head_data),
    .head_last   (prefetch_head_last),
    .head_valid  (prefetch_head_valid),
    .next_valid  (prefetch_next_valid)
  );

  gfpm_header u_header (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .channel_id    (channel_id),
    .desc_pop      (desc_pop),
    .frame_client  (frame_client),
    .frame_length  (frame_length),
    .frame_tail    (frame_tail),
    .take          (take),
    .header_space  (header_space),
    .frame_start   (frame_start),
    .header_valid  (header_valid),
    .header_bytes  (header_bytes),
    .header_length (header_length),
    .header_tail   (header_tail),
    .header_client (header_client)
  );

  gfpm_packer u_packer (
    .clk                  (core_clk),
    .core_reset           (core_reset),
    .odu_enable           (odu_enable),
    .header_valid         (header_valid),
    .header_bytes         (header_bytes),
    .header_length        (header_length),
    .header_tail          (header_tail),
    .header_client        (header_client),
    .frame_start          (frame_start),
    .head_data            (prefetch_head_data),
    .head_last            (prefetch_head_last),
    .head_valid           (prefetch_head_valid),
    .next_valid           (prefetch_next_valid),
    .arriving             (prefetch_write_valid),
    .pop                  (prefetch_pop),
    .packed_valid         (packed_valid),
    .packed_data          (packed_data),
    .packed_core_start    (packed_core_start),
    .packed_core_end      (packed_core_end),
    .frame_started        (frame_started),
    .frame_started_length (frame_started_length),
    .idle_started         (idle_started)
  );

  gfpm_scrambler u_scrambler (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .packed_valid      (packed_valid),
    .packed_data       (packed_data),
    .packed_core_start (packed_core_start),
    .packed_core_end   (packed_core_end),
    .odu_data          (odu_data)
  );

  // CONTROL
  gfpm_ahb u_ahb (
    .hclk               (hclk),
    .fabric_reset       (fabric_reset),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_rdata          (ahb_rdata),
    .ahb_resp           (ahb_resp),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .bridge_core_up     (bridge_core_up)
  );

  gfpm_cdc_bridge u_cdc_bridge (
    .hclk               (hclk),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .bridge_core_up     (bridge_core_up),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .reg_read           (reg_read),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error)
  );

  gfpm_regs u_regs (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .reg_read             (reg_read),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_wdata            (reg_wdata),
    .reg_done             (reg_done),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .client_enable        (client_enable),
    .quantum              (quantum),
    .channel_id           (channel_id),
    .count_accepted       (count_accepted),
    .count_dropped_bad    (count_dropped_bad),
    .count_dropped_length (count_dropped_length),
    .frame_started        (frame_started),
    .frame_started_length (frame_started_length),
    .idle_started         (idle_started),
    .client_idle          (client_idle),
    .egress_idle          (egress_idle),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL holds the chain outputs low.
  assign scan_out = '0;

endmodule
