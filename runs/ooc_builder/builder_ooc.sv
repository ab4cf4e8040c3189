module builder_ooc (
  input  logic             clk_core,
  input  logic             core_reset,
  input  logic [19:0]      fragment_timeout,
  input  logic [3:0]       fragment_valid,
  output logic [3:0]       fragment_ready,
  input  logic [3:0][31:0] fragment_data,
  input  logic [3:0]       fragment_marker,
  input  logic [3:0]       header_taken,
  input  logic [3:0]       marker_taken,
  input  logic [3:0]       link_busy,
  input  logic [3:0]       link_active,
  output logic [31:0]      late_fragments,
  output logic [31:0]      missing_fragments,

  input  logic             clk_mem,
  input  logic             mem_reset,
  input  logic [3:0]       busy_threshold,
  output logic             ring_busy,
  output logic [15:0]      ring_fill_rows,
  output logic [31:0]      aborted_records,
  output logic [31:0]      bad_headers,
  output logic             sdram_ready,

  output logic             record_valid,
  input  logic             record_ready,
  output logic [31:0]      record_data,
  output logic             record_start,
  output logic [31:0]      record_event,
  output logic [3:0]       record_variant,
  output logic             record_abort,
  output logic [15:0]      record_length,

  output logic             command_cke,
  output logic             command_cs_n,
  output logic             command_ras_n,
  output logic             command_cas_n,
  output logic             command_we_n,
  output logic [1:0]       command_ba,
  output logic [12:0]      command_a,
  output logic [3:0]       command_dqm,
  output logic [31:0]      phy_write_data,
  output logic             phy_write_enable,
  input  logic [31:0]      phy_read_data
);

  logic        merge_valid;
  logic        merge_ready;
  logic [31:0] merge_data;
  logic [1:0]  merge_tag;
  logic        merge_late;

  event_builder merge (
    .clk_core, .reset(core_reset), .fragment_timeout, .fragment_valid, .fragment_ready, .fragment_data,
    .fragment_marker, .header_taken, .marker_taken, .link_busy, .link_active,
    .record_valid(merge_valid), .record_ready(merge_ready), .record_data(merge_data),
    .record_tag(merge_tag), .record_late(merge_late), .late_fragments, .missing_fragments
  );

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [1:0]  word_tag;
  logic        word_late;
  logic        core_in_reset;

  core_to_mem crossing (
    .clk_core, .core_reset, .core_valid(merge_valid), .core_ready(merge_ready), .core_data(merge_data),
    .core_tag(merge_tag), .core_late(merge_late),
    .clk_mem, .mem_reset, .mem_valid(word_valid), .mem_ready(word_ready), .mem_data(word_data),
    .mem_tag(word_tag), .mem_late(word_late), .core_in_reset
  );

  logic [23:0] read_pointer;
  logic [23:0] visible_pointer;
  logic        write_request;
  logic [22:0] write_address;
  logic [8:0]  write_count;
  logic        write_accept;
  logic        write_fetch;
  logic [31:0] write_data;
  logic        write_done;
  logic        read_request;
  logic [22:0] read_address;
  logic [8:0]  read_count;
  logic        read_accept;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_done;

  ring_writer writer (
    .clk_mem, .reset(mem_reset), .word_valid, .word_ready, .word_data, .word_tag, .word_late, .core_in_reset,
    .read_pointer, .visible_pointer, .busy_threshold, .ring_busy, .ring_fill_rows, .aborted_records,
    .write_request, .write_address, .write_count, .write_accept, .write_fetch, .write_data, .write_done
  );

  ring_reader reader (
    .clk_mem, .reset(mem_reset), .visible_pointer, .read_pointer,
    .read_request, .read_address, .read_count, .read_accept, .read_valid, .read_data, .read_done,
    .record_valid, .record_ready, .record_data, .record_start, .record_event, .record_variant,
    .record_abort, .record_length, .bad_headers
  );

  sdram_ctrl controller (
    .clk_mem, .reset(mem_reset), .ready(sdram_ready),
    .write_request, .write_address, .write_count, .write_accept, .write_fetch, .write_data, .write_done,
    .read_request, .read_address, .read_count, .read_accept, .read_valid, .read_data, .read_done,
    .command_cke, .command_cs_n, .command_ras_n, .command_cas_n, .command_we_n, .command_ba, .command_a,
    .command_dqm, .phy_write_data, .phy_write_enable, .phy_read_data
  );

endmodule
