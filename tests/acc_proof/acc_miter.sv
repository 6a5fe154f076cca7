// Both accumulators on the same inputs, each with a model of its SRAM
module acc_miter (
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic               first_i,
  input  logic signed [11:0] sample_i,
  input  logic        [9:0]  index_i,
  input  logic               valid_i,
  input  logic               read_en_i,
  input  logic        [8:0]  read_addr_i,
  input  logic        [31:0] shared_data_i,
  input  logic        [31:0] other_data_i,
  output logic               first_rule_o,
  output logic               writes_equal_o,
  output logic               reads_covered_o,
  output logic               readout_equal_o,
  output logic               done_equal_o,
  output logic               skipped_word_replaced_o,
  output logic               skipped_write_o,
  output logic               summed_after_skipped_o,
  output logic               readout_compared_o
);

  // Accumulators
  logic        ref_en;
  logic        ref_we;
  logic [8:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_dout;
  logic [31:0] ref_rdata;
  logic        ref_done;
  logic        new_en;
  logic        new_we;
  logic [8:0]  new_addr;
  logic [31:0] new_wdata;
  logic [31:0] new_dout;
  logic [31:0] new_rdata;
  logic        new_done;

  acq_accumulator_release11 u_ref (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .first_i     (first_i),
    .sample_i    (sample_i),
    .index_i     (index_i),
    .valid_i     (valid_i),
    .read_en_i   (read_en_i),
    .read_addr_i (read_addr_i),
    .mem_en_o    (ref_en),
    .mem_we_o    (ref_we),
    .mem_addr_o  (ref_addr),
    .mem_wdata_o (ref_wdata),
    .mem_rdata_i (ref_dout),
    .rdata_o     (ref_rdata),
    .done_o      (ref_done)
  );

  acq_accumulator u_new (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .scan_en_i   (1'b0),
    .first_i     (first_i),
    .sample_i    (sample_i),
    .index_i     (index_i),
    .valid_i     (valid_i),
    .read_en_i   (read_en_i),
    .read_addr_i (read_addr_i),
    .mem_en_o    (new_en),
    .mem_we_o    (new_we),
    .mem_addr_o  (new_addr),
    .mem_wdata_o (new_wdata),
    .mem_rdata_i (new_dout),
    .rdata_o     (new_rdata),
    .done_o      (new_done)
  );

  // SRAM models
  // The contents are not modelled. Both SRAMs start with the same contents,
  // and while the writes are equal, so are the contents, so a read that both
  // make at the same address returns the same word (shared_data_i). Any
  // other read gets a word of its own, so a result that rests on a read the
  // new accumulator left out cannot match. A write does not read, so each
  // output holds the last word read.
  logic ref_read;
  logic new_read;
  logic same_read;

  assign ref_read  = ref_en && !ref_we;
  assign new_read  = new_en && !new_we;
  assign same_read = ref_read && new_read && ref_addr == new_addr;

  always_ff @(posedge clk_i) begin
    if (ref_read) begin
      ref_dout <= shared_data_i;
    end
    if (new_read) begin
      new_dout <= same_read ? shared_data_i : other_data_i;
    end
  end

  // First-shot flag
  // The flag may change only while no pair is pending or in flight, which
  // is the accumulator's own assertion, taken here as the rule of its inputs.
  logic first_q;

  always_ff @(posedge clk_i) begin
    first_q <= first_i;
  end

  assign first_rule_o = !rst_ni || first_i == first_q
                        || (!u_new.pend_q && !u_new.issue_q && !u_new.add_q);

  // SRAM port
  assign writes_equal_o = ref_we == new_we && ref_addr == new_addr
                          && (ref_en && ref_we) == (new_en && new_we)
                          && (!(ref_en && ref_we) || ref_wdata == new_wdata);
  assign reads_covered_o = !new_read || same_read;

  // Readout words
  // The readout takes a channel's read data three cycles after its request,
  // and only then.
  logic [2:0] readout_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      readout_q <= '0;
    end else begin
      readout_q <= {readout_q[1:0], read_en_i};
    end
  end

  assign readout_equal_o = !readout_q[2] || ref_rdata == new_rdata;
  assign done_equal_o = ref_done == new_done;

  // Words whose read was left out
  // Each is followed from its read slot to its add, where the flag must
  // still select the pair alone.
  logic issue_skipped_q;
  logic add_skipped_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      issue_skipped_q <= 1'b0;
      add_skipped_q   <= 1'b0;
    end else if (u_new.odd_q) begin
      issue_skipped_q <= u_new.pend_q && first_i && !read_en_i;
      add_skipped_q   <= issue_skipped_q;
    end
  end

  assign skipped_word_replaced_o = u_new.odd_q || !u_new.add_q || !add_skipped_q || first_i;

  // Traces worth reaching
  // A later shot adds to the words after a first shot wrote one without its
  // read.
  logic new_write;
  logic skipped_seen_q;

  assign new_write = new_en && new_we;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      skipped_seen_q <= 1'b0;
    end else if (skipped_write_o) begin
      skipped_seen_q <= 1'b1;
    end
  end

  assign skipped_write_o        = new_write && add_skipped_q;
  assign summed_after_skipped_o = new_write && skipped_seen_q && !first_i;
  assign readout_compared_o     = readout_q[2] && new_rdata != '0;

endmodule
