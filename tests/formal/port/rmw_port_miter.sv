// Port equivalence of the engine and its SRAM wrapper with release 1.1
//
// The release pair (_ref) and the current pair share every input and one
// free macro output word per cycle. Registers that the current RTL no longer
// loads in every cycle keep other values, so we compare the macro accesses
// and the engine's outputs only where they are used, and the invariant checks
// below relate the internal registers for the induction.
//
// Sharing the macro output is sound only while both macros see the same
// accesses, which the access checks prove. We also assume that the macro's
// output does not depend on A_DIN in a cycle without a write, because the
// two copies drive different A_DIN values in those cycles.
module rmw_port_miter #(
  parameter int FORMAT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [8:0]  upd_addr,
  input  logic [63:0] upd_operand,
  input  logic        upd_clear,
  input  logic        wr_valid,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_valid,
  input  logic [8:0]  rd_addr,
  input  logic [63:0] macro_dout
);

  // Release pair
  logic        ref_upd_ready;
  logic        ref_wr_ready;
  logic        ref_rd_ready;
  logic        ref_rd_data_valid;
  logic [63:0] ref_rd_data;
  logic        ref_res_valid;
  logic [8:0]  ref_res_addr;
  logic [63:0] ref_res_word;
  logic        ref_idle;
  logic        ref_sram_enable;
  logic        ref_sram_write;
  logic [8:0]  ref_sram_addr;
  logic [63:0] ref_sram_wdata;
  logic [63:0] ref_sram_rdata;

  cse_rmw_ref #(.FORMAT(FORMAT)) u_rmw_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (ref_upd_ready),
    .upd_addr      (upd_addr),
    .upd_operand   (upd_operand),
    .upd_clear     (upd_clear),
    .wr_valid      (wr_valid),
    .wr_ready      (ref_wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_ready      (ref_rd_ready),
    .rd_addr       (rd_addr),
    .rd_data_valid (ref_rd_data_valid),
    .rd_data       (ref_rd_data),
    .res_valid     (ref_res_valid),
    .res_addr      (ref_res_addr),
    .res_word      (ref_res_word),
    .idle          (ref_idle),
    .sram_enable   (ref_sram_enable),
    .sram_write    (ref_sram_write),
    .sram_addr     (ref_sram_addr),
    .sram_wdata    (ref_sram_wdata),
    .sram_rdata    (ref_sram_rdata)
  );

  cse_sram_512x64_ref u_sram_ref (
    .clk    (clk),
    .enable (ref_sram_enable),
    .write  (ref_sram_write),
    .addr   (ref_sram_addr),
    .wdata  (ref_sram_wdata),
    .rdata  (ref_sram_rdata)
  );

  // Current pair
  logic        new_upd_ready;
  logic        new_wr_ready;
  logic        new_rd_ready;
  logic        new_rd_data_valid;
  logic [63:0] new_rd_data;
  logic        new_res_valid;
  logic [8:0]  new_res_addr;
  logic [63:0] new_res_word;
  logic        new_idle;
  logic        new_sram_enable;
  logic        new_sram_write;
  logic [8:0]  new_sram_addr;
  logic [63:0] new_sram_wdata;
  logic [63:0] new_sram_rdata;

  cse_rmw #(.FORMAT(FORMAT)) u_rmw_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_ready     (new_upd_ready),
    .upd_addr      (upd_addr),
    .upd_operand   (upd_operand),
    .upd_clear     (upd_clear),
    .wr_valid      (wr_valid),
    .wr_ready      (new_wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_ready      (new_rd_ready),
    .rd_addr       (rd_addr),
    .rd_data_valid (new_rd_data_valid),
    .rd_data       (new_rd_data),
    .res_valid     (new_res_valid),
    .res_addr      (new_res_addr),
    .res_word      (new_res_word),
    .idle          (new_idle),
    .sram_enable   (new_sram_enable),
    .sram_write    (new_sram_write),
    .sram_addr     (new_sram_addr),
    .sram_wdata    (new_sram_wdata),
    .sram_rdata    (new_sram_rdata)
  );

  cse_sram_512x64 u_sram_new (
    .clk    (clk),
    .enable (new_sram_enable),
    .write  (new_sram_write),
    .addr   (new_sram_addr),
    .wdata  (new_sram_wdata),
    .rdata  (new_sram_rdata)
  );

  // Reset in the first cycle
  // The asynchronous resets are modelled as acting at once in the cycle in
  // which rst_n is low. After the first cycle rst_n is free, so every reset
  // in mid-traffic is covered too.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // First result seen
  // The result word has no reset and powers up differently in the two
  // copies, so it is compared from the first result on.
  logic result_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (u_rmw_ref.add_valid) begin
      result_seen <= 1'b1;
    end
  end

  // Macro accesses
  always_comb begin
    macro_enable : assert (u_sram_ref.u_macro.A_MEN == u_sram_new.u_macro.A_MEN);
    macro_write : assert (u_sram_ref.u_macro.A_WEN == u_sram_new.u_macro.A_WEN);
    macro_read : assert (u_sram_ref.u_macro.A_REN == u_sram_new.u_macro.A_REN);
    macro_addr : assert (u_sram_ref.u_macro.A_ADDR == u_sram_new.u_macro.A_ADDR);
    if (u_sram_ref.u_macro.A_MEN && u_sram_ref.u_macro.A_WEN) begin
      macro_data : assert (u_sram_ref.u_macro.A_DIN == u_sram_new.u_macro.A_DIN);
    end
  end

  // Engine outputs
  always_comb begin
    upd_ready_match : assert (ref_upd_ready == new_upd_ready);
    wr_ready_match : assert (ref_wr_ready == new_wr_ready);
    rd_ready_match : assert (ref_rd_ready == new_rd_ready);
    rd_data_valid_match : assert (ref_rd_data_valid == new_rd_data_valid);
    res_valid_match : assert (ref_res_valid == new_res_valid);
    idle_match : assert (ref_idle == new_idle);
    sram_enable_match : assert (ref_sram_enable == new_sram_enable);
    sram_write_match : assert (ref_sram_write == new_sram_write);
    sram_addr_match : assert (ref_sram_addr == new_sram_addr);
    if (ref_sram_enable && ref_sram_write) begin
      sram_wdata_match : assert (ref_sram_wdata == new_sram_wdata);
    end
    if (ref_rd_data_valid) begin
      rd_data_match : assert (ref_rd_data == new_rd_data);
    end
    if (ref_res_valid) begin
      res_addr_match : assert (ref_res_addr == new_res_addr);
      res_word_valid_match : assert (ref_res_word == new_res_word);
    end
    if (result_seen) begin
      res_word_match : assert (ref_res_word == new_res_word);
    end
  end

  // Induction invariants
  // Both copies have the same control registers, since these reset and
  // load the same terms. An update's issue registers hold from its take
  // until its add stage, and its add stage registers were both loaded in
  // its wait cycle. A read returns in the cycle after its port cycle, which
  // the new wrapper records in read_return, so both read data flops load
  // the same macro word for a plain read and an update read. A forward
  // needs a result two cycles earlier, so the result words are equal then.
  always_comb begin
    active_match : assert (u_rmw_ref.active == u_rmw_new.active);
    issue_valid_match : assert (u_rmw_ref.issue_valid == u_rmw_new.issue_valid);
    wait_valid_match : assert (u_rmw_ref.wait_valid == u_rmw_new.wait_valid);
    wait_forward_match : assert (u_rmw_ref.wait_forward == u_rmw_new.wait_forward);
    add_valid_match : assert (u_rmw_ref.add_valid == u_rmw_new.add_valid);
    add_use_read_match : assert (u_rmw_ref.add_use_read == u_rmw_new.add_use_read);
    add_use_result_match : assert (u_rmw_ref.add_use_result == u_rmw_new.add_use_result);
    read_issue_match : assert (u_rmw_ref.read_issue == u_rmw_new.read_issue);
    read_wait_match : assert (u_rmw_ref.read_wait == u_rmw_new.read_wait);
    if (u_rmw_ref.issue_valid || u_rmw_ref.wait_valid) begin
      issue_addr_match : assert (u_rmw_ref.issue_addr == u_rmw_new.issue_addr);
      issue_operand_match : assert (u_rmw_ref.issue_operand == u_rmw_new.issue_operand);
      issue_clear_match : assert (u_rmw_ref.issue_clear == u_rmw_new.issue_clear);
    end
    if (u_rmw_ref.add_valid) begin
      add_addr_match : assert (u_rmw_ref.add_addr == u_rmw_new.add_addr);
      add_operand_match : assert (u_rmw_ref.add_operand == u_rmw_new.add_operand);
    end
    if (u_rmw_ref.read_wait || u_rmw_ref.wait_valid) begin
      read_return_set : assert (u_sram_new.read_return);
    end
    if (u_rmw_ref.wait_forward || u_rmw_ref.add_use_result) begin
      forward_after_result : assert (result_seen);
    end
  end

endmodule
