// Register ring node

module mysid_tg_ring_node
  import mysid_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_start,
  input  logic [31:0] in_data,
  output logic out_valid,
  output logic out_start,
  output logic [31:0] out_data,
  input  logic core_idle,
  input  logic core_busy,
  input  logic core_acknowledge,
  input  logic [ENGINES-1:0][31:0] snapshot_descriptors,
  input  logic [31:0] snapshot_frames,
  input  logic [47:0] snapshot_bytes,
  input  logic [31:0] snapshot_dropped,
  input  logic [31:0] snapshot_aborted,
  output logic enable,
  output logic request,
  output logic request_snapshot,
  output logic [5:0] request_template,
  output logic [1:0] request_column,
  output logic request_info,
  output logic [255:0] staging
);

  ring_header_t header;
  ring_header_t header_out;
  logic addressed;
  logic mine;
  logic access_write;
  logic [7:0] access_address;
  logic data_word;
  logic read_word;
  logic write_word;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic idle_seen;
  logic busy_seen;
  logic acknowledge_seen;
  logic overrun;
  logic [5:0] template_index;
  logic [5:0] template_word;
  logic word_valid;
  logic word_sends;
  logic pending;
  logic data_write;
  logic data_refused;
  logic data_store;
  logic template_send;
  logic snapshot_write;
  logic snapshot_refused;
  logic snapshot_send;
  logic complete;
  logic [7:0] staging_enable;
  logic [7:0] staging_clk;
  logic [31:0] staging_in;
  logic copy_take;
  logic copy_clk;
  logic copy_valid;
  logic [ENGINES-1:0][31:0] copy_descriptors;
  logic [31:0] copy_frames;
  logic [47:0] copy_bytes;
  logic [31:0] copy_dropped;
  logic [31:0] copy_aborted;

  // Synchronize the core's status bits
  mysid_sync u_idle_sync (
    .clk(ring_clk),
    .async_in(core_idle),
    .sync_out(idle_seen)
  );

  mysid_sync u_busy_sync (
    .clk(ring_clk),
    .async_in(core_busy),
    .sync_out(busy_seen)
  );

  mysid_sync u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(core_acknowledge),
    .sync_out(acknowledge_seen)
  );

  // Mark headers, also during the node's own ring reset
  assign header = ring_header_t'(in_data);
  assign addressed = in_valid & in_start & ~header.done & (header.hop == 3'd0);

  always_comb begin
    header_out = header;
    if (!header.done) begin
      if (header.hop != 3'd0) begin
        header_out.hop = header.hop - 3'd1;
      end else begin
        header_out.done = 1'b1;
        header_out.taken = header.taken | ring_rst_n;
      end
    end
  end

  // Remember that the next valid word belongs to this node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mine <= 1'b0;
    end else if (in_valid) begin
      mine <= addressed;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid & in_start) begin
      access_write <= header.write;
      access_address <= header.address;
    end
  end

  // Take no data word once the ring reset has taken effect, since the
  // header that named it may have been sampled before
  assign data_word = in_valid & ~in_start & mine & ring_rst_n;
  assign read_word = data_word & ~access_write;
  assign write_word = data_word & access_write;

  // Read registers, counters as zero until the first snapshot
  always_comb begin
    case (access_address)
      REG_DESCRIPTORS_0: counter_value = copy_descriptors[0];
      REG_DESCRIPTORS_1: counter_value = copy_descriptors[1];
      REG_DESCRIPTORS_2: counter_value = copy_descriptors[2];
      REG_DESCRIPTORS_3: counter_value = copy_descriptors[3];
      REG_FRAMES: counter_value = copy_frames;
      REG_BYTES_LOW: counter_value = copy_bytes[31:0];
      REG_BYTES_HIGH: counter_value = {16'd0, copy_bytes[47:32]};
      REG_DROPPED: counter_value = copy_dropped;
      REG_ABORTED: counter_value = copy_aborted;
      default: counter_value = '0;
    endcase
  end

  always_comb begin
    case (access_address)
      REG_CONTROL: read_value = {31'd0, enable};
      REG_STATUS: read_value = {29'd0, busy_seen, overrun, idle_seen};
      REG_TEMPLATE_ADDRESS: read_value = {18'd0, template_word, 2'd0, template_index};
      default: read_value = counter_value & {32{copy_valid}};
    endcase
  end

  // Forward every word through registers without reset
  always_ff @(posedge ring_clk) begin
    out_valid <= in_valid;
    out_start <= in_start;
    if (in_start) begin
      out_data <= header_out;
    end else if (read_word) begin
      out_data <= read_value;
    end else begin
      out_data <= in_data;
    end
  end

  // Decide template and snapshot writes
  assign pending = request | acknowledge_seen;
  assign word_valid = (template_word <= 6'(TEMPLATE_INFO_WORD));
  assign word_sends = (~template_word[5] & (&template_word[2:0])) | (template_word == 6'(TEMPLATE_INFO_WORD));
  assign data_write = write_word & (access_address == REG_TEMPLATE_DATA) & word_valid;
  assign data_refused = pending | (word_sends & busy_seen);
  assign data_store = data_write & ~data_refused;
  assign template_send = data_store & word_sends;
  assign snapshot_write = write_word & (access_address == REG_SNAPSHOT);
  assign snapshot_refused = pending | busy_seen;
  assign snapshot_send = snapshot_write & ~snapshot_refused;
  assign complete = request & acknowledge_seen;

  // Control, status and template address
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      overrun <= 1'b0;
      template_index <= '0;
      template_word <= '0;
    end else begin
      if (write_word & (access_address == REG_CONTROL)) begin
        enable <= in_data[0];
      end
      if ((data_write & data_refused) | (snapshot_write & snapshot_refused)) begin
        overrun <= 1'b1;
      end else if (write_word & (access_address == REG_STATUS) & in_data[1]) begin
        overrun <= 1'b0;
      end
      if (write_word & (access_address == REG_TEMPLATE_ADDRESS)) begin
        template_index <= in_data[5:0];
        template_word <= in_data[13:8];
      end else if (data_store) begin
        template_word <= template_word + 6'd1;
      end
    end
  end

  // Hold one request until the core acknowledges it. A core reset can clear
  // the acknowledge of a request already served before this side samples
  // it, so the request is held through the reset and served again after it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (template_send | snapshot_send) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (template_send | snapshot_send) begin
      request_snapshot <= snapshot_send;
      request_template <= template_index;
      request_column <= template_word[4:3];
      request_info <= template_word[5];
    end
  end

  // Stage template words, cleared by the ring reset
  assign staging_in = in_data & {32{ring_rst_n}};

  for (genvar w = 0; w < 8; w++) begin : g_staging
    assign staging_enable[w] = ~ring_rst_n | (data_store & (template_word[2:0] == 3'(w)));

    mysid_clock_gate u_gate (
      .clk(ring_clk),
      .enable(staging_enable[w]),
      .scan_en(scan_en),
      .gated_clk(staging_clk[w])
    );

    always_ff @(posedge staging_clk[w]) begin
      staging[32*w +: 32] <= staging_in;
    end
  end

  // Copy the core's snapshot once it is acknowledged
  assign copy_take = complete & request_snapshot;

  mysid_clock_gate u_copy_gate (
    .clk(ring_clk),
    .enable(copy_take),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_descriptors <= snapshot_descriptors;
    copy_frames <= snapshot_frames;
    copy_bytes <= snapshot_bytes;
    copy_dropped <= snapshot_dropped;
    copy_aborted <= snapshot_aborted;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_valid <= 1'b0;
    end else if (copy_take) begin
      copy_valid <= 1'b1;
    end
  end

endmodule
