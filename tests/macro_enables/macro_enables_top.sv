// Macro enable recorder

`timescale 1ns/1ps

module macro_enables_top;

  rotorua_ude_tb bench ();

  // Macro enables, in the order of the script's port list
  wire [14:0] enables = {
    bench.dut.u_ah_cache.u_ah_tag.u_macro.ce_in,
    bench.dut.u_ah_cache.u_ah_entry_lo.u_macro.ce_in,
    bench.dut.u_ah_cache.u_ah_entry_hi.u_macro.ce_in,
    bench.dut.u_qp_ctx.u_ctx_send.u_macro.ce_in,
    bench.dut.u_qp_ctx.u_ctx_recv.u_macro.ce_in,
    bench.dut.u_mcast_table.u_mcast_group.u_macro.ce_in,
    bench.dut.u_claim.u_idx_prod.u_macro.ren_in,
    bench.dut.u_claim.u_idx_prod.u_macro.wen_in,
    bench.dut.u_claim.u_idx_cons.u_macro.ren_in,
    bench.dut.u_claim.u_idx_cons.u_macro.wen_in,
    bench.dut.u_payload_buf.u_pbuf0_even.u_macro.ce_in,
    bench.dut.u_payload_buf.u_pbuf0_odd.u_macro.ce_in,
    bench.dut.u_payload_buf.u_pbuf1_even.u_macro.ce_in,
    bench.dut.u_payload_buf.u_pbuf1_odd.u_macro.ce_in,
    bench.dut.u_cmpl.u_cq_stage.u_macro.ce_in
  };

  integer record_file;
  longint cycle;
  longint ring_cycle;
  string record_path;

  initial begin
    cycle = 0;
    ring_cycle = 0;
    if (!$value$plusargs("record=%s", record_path)) begin
      $display("MACRO_ENABLES no +record=FILE given");
      $finish;
    end
    record_file = $fopen(record_path, "w");
    $fdisplay(record_file, "record 1");
  end

  always @(posedge bench.clk) begin
    cycle++;
  end

  // Record each clk cycle at the falling edge
  // The bench drives its inputs at the rising edge and its reset pin at the
  // falling edge, so the values at the end of this time step are the ones
  // that the next rising edge samples.
  always @(negedge bench.clk) begin
    $fstrobe(record_file, "c %0d %b %b %b %b %b", cycle, bench.rst_n, enables,
             bench.wr_valid === 1'b1 && bench.wr_ready === 1'b1,
             bench.fill_valid === 1'b1 && bench.fill_ready === 1'b1,
             bench.db_valid === 1'b1 && bench.db_ready === 1'b1);
    if (bench.rx_tvalid === 1'b1 && bench.rx_tready === 1'b1)
      $fstrobe(record_file, "r %b %b %h %h", bench.rx_tuser, bench.rx_tlast, bench.rx_tkeep, bench.rx_tdata);
    if (bench.dma_valid === 1'b1 && bench.dma_ready === 1'b1)
      $fstrobe(record_file, "d %h %b", bench.dma_offset, bench.dma_last);
  end

  // Record ring flits at the falling edge of ring_clk
  // A flit on ring_in there is taken at the next rising edge, and ring_out
  // holds what the node drove at the last one. Each line also gives the clk
  // edges counted so far.
  always @(posedge bench.ring_clk) begin
    ring_cycle++;
  end

  always @(negedge bench.ring_clk) begin
    if (bench.ring_in_valid === 1'b1)
      $fstrobe(record_file, "i %0d %0d %h", ring_cycle, cycle, bench.ring_in_data);
    if (bench.ring_out_valid === 1'b1)
      $fstrobe(record_file, "o %0d %0d %h", ring_cycle, cycle, bench.ring_out_data);
  end

  final begin
    $fdisplay(record_file, "end %0d", cycle);
    $fclose(record_file);
  end

endmodule
