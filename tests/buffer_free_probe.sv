// Payload buffer free point

module buffer_free_probe (
  input wire       clk,
  input wire       reset,
  input wire       rx_tvalid,
  input wire       rx_tready,
  input wire       rx_tlast,
  input wire [2:0] rx_tuser,
  input wire       dma_valid,
  input wire       dma_ready,
  input wire       dma_last
);

  int edge_count;
  int spare;
  int packets_started;
  int packets_ended;
  int allocations;
  int replicas_ended;
  int beats_in_packet;
  int packet_beats[int];
  int last_beat_edge[int];
  int free_edge[int];
  int dma_last_edge[int];
  int slot_owner[2];
  int errors;

  initial begin
    if (!$value$plusargs("buffer_free_spare=%d", spare)) spare = 3;
    edge_count = 0;
    packets_started = 0;
    packets_ended = 0;
    allocations = 0;
    replicas_ended = 0;
    beats_in_packet = 0;
    errors = 0;
  end

  // Record each event at the edge that samples it
  always @(posedge clk) begin
    edge_count++;
    if (!reset) begin
      if (rx_tvalid && rx_tready) begin
        if (rx_tuser[2]) begin
          packets_started++;
          beats_in_packet = 0;
        end
        beats_in_packet++;
        if (rx_tlast) begin
          packet_beats[packets_ended] = beats_in_packet;
          last_beat_edge[packets_ended] = edge_count;
          packets_ended++;
        end
      end
      if (u_payload_buf.alloc_valid) begin
        slot_owner[u_payload_buf.alloc_slot] = allocations;
        allocations++;
      end
      for (int s = 0; s < 2; s++) begin
        if (u_payload_buf.busy[s] && u_payload_buf.finished[s]) free_edge[slot_owner[s]] = edge_count;
      end
      if (dma_valid && dma_ready && dma_last) begin
        dma_last_edge[replicas_ended] = edge_count;
        replicas_ended++;
      end
    end
  end

  // Report the figures by packet length
  // Packet n+2 takes packet n's buffer with its header beat, three edges
  // after packet n+1's last beat, at the same edge at which it is freed.
  final begin
    int free_min[int];
    int free_max[int];
    int dma_min[int];
    int dma_max[int];
    int tight;
    tight = 0;
    $display("buffer_free: %0d packets, %0d buffers taken, %0d replicas ended", packets_ended, allocations, replicas_ended);
    if (packets_ended == 0 || allocations != packets_ended || replicas_ended != packets_ended) begin
      $display("buffer_free: FAIL, the run must give every packet one buffer and one replica");
      errors++;
    end
    for (int n = 0; n < packets_ended; n++) begin
      int length;
      int free_after;
      int dma_after;
      if (!free_edge.exists(n) || !dma_last_edge.exists(n)) begin
        $display("buffer_free: FAIL, packet %0d has no free or no last DMA beat", n);
        errors++;
        continue;
      end
      length = packet_beats[n];
      free_after = free_edge[n] - last_beat_edge[n];
      dma_after = dma_last_edge[n] - last_beat_edge[n];
      if (!free_min.exists(length) || free_after < free_min[length]) free_min[length] = free_after;
      if (!free_max.exists(length) || free_after > free_max[length]) free_max[length] = free_after;
      if (!dma_min.exists(length) || dma_after < dma_min[length]) dma_min[length] = dma_after;
      if (!dma_max.exists(length) || dma_after > dma_max[length]) dma_max[length] = dma_after;
      if (n + 1 < packets_ended && free_after > packet_beats[n + 1] + spare) begin
        if (tight < 5) $display("buffer_free: FAIL, packet %0d freed %0d edges after its last beat, next packet has %0d beats",
                                n, free_after, packet_beats[n + 1]);
        tight++;
        errors++;
      end
    end
    foreach (free_min[length])
      $display("buffer_free: %0d-beat packets, freed %0d to %0d edges and first replica's last DMA beat %0d to %0d edges after the last beat",
               length, free_min[length], free_max[length], dma_min[length], dma_max[length]);
    if (errors == 0) $display("buffer_free: PASS, every packet freed by the header beat of the packet two places after it");
    else $display("buffer_free: FAIL, %0d errors", errors);
  end

endmodule

bind rotorua_ude buffer_free_probe u_buffer_free_probe (
  .clk       (clk),
  .reset     (core_reset),
  .rx_tvalid (rx_tvalid),
  .rx_tready (rx_tready),
  .rx_tlast  (rx_tlast),
  .rx_tuser  (rx_tuser),
  .dma_valid (dma_valid),
  .dma_ready (dma_ready),
  .dma_last  (dma_last)
);
