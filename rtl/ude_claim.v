// Receive buffer claim

module ude_claim (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        claim_req_valid,
    input  wire [7:0]  claim_req_qp,
    output wire        claim_req_ready,
    output reg         claim_rsp_valid,
    output reg         claim_rsp_ok,
    output reg  [15:0] claim_rsp_wqe,

    input  wire        db_valid,
    output wire        db_ready,
    input  wire [7:0]  db_qp,
    input  wire [15:0] db_prod_index,

    input  wire        idx_reg_valid,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [63:0] reg_wdata,
    output reg         idx_reg_done,
    output reg  [63:0] idx_reg_rdata
);

    localparam CLAIM_LATENCY = 3;
    localparam AGE_LIMIT = 3'd4;

    localparam OP_CLAIM = 2'd0;
    localparam OP_DOORBELL = 2'd1;
    localparam OP_READ = 2'd2;
    localparam OP_WRITE = 2'd3;

    // Index clear after reset
    reg        clearing;
    reg  [5:0] clear_word;

    // Doorbell buffer, two entries
    reg  [1:0]  db_count;
    reg  [7:0]  db_head_qp;
    reg  [15:0] db_head_index;
    reg  [7:0]  db_tail_qp;
    reg  [15:0] db_tail_index;
    reg  [2:0]  db_wait;

    // Ring index operation
    reg         ring_pending;
    reg         ring_write;
    reg         ring_consumer;
    reg  [7:0]  ring_qp;
    reg  [15:0] ring_value;
    reg  [2:0]  ring_wait;

    // Stage 1, register file read
    reg         s1_valid;
    reg  [1:0]  s1_op;
    reg         s1_consumer;
    reg  [7:0]  s1_qp;
    reg  [15:0] s1_value;

    // Stage 2, compare, increment and write back
    reg         s2_valid;
    reg  [1:0]  s2_op;
    reg         s2_consumer;
    reg  [7:0]  s2_qp;
    reg  [15:0] s2_value;
    reg         s2_forward;
    reg  [63:0] forward_producer;
    reg  [63:0] forward_consumer;

    wire [63:0] producer_rdata;
    wire [63:0] consumer_rdata;

    // Arbitrate the slot
    wire db_nonempty = db_count != 2'd0;
    wire ring_expired = ring_pending && ring_wait >= AGE_LIMIT;
    wire db_expired = db_nonempty && db_wait >= AGE_LIMIT;
    wire slot_open = !reset && !clearing;

    assign claim_req_ready = slot_open && !ring_expired && !db_expired;

    wire take_claim = claim_req_valid && claim_req_ready;
    wire take_ring = slot_open && ring_pending && (ring_expired || (!db_expired && !take_claim));
    wire take_db = slot_open && db_nonempty && !take_ring && (db_expired || !take_claim);

    // Take doorbells into a buffer and drive db_ready from its count alone.
    // A path from db_valid to db_ready would need both 590 ps port budgets in
    // one cycle.
    assign db_ready = !reset && db_count != 2'd2;

    wire db_accept = db_valid && db_ready;

    always @(posedge clk) begin
        if (reset) begin
            db_count <= 2'd0;
        end else begin
            db_count <= db_count + {1'b0, db_accept} - {1'b0, take_db};
        end
    end

    always @(posedge clk) begin
        if (take_db && db_count == 2'd2) begin
            db_head_qp <= db_tail_qp;
            db_head_index <= db_tail_index;
        end else if (db_accept && (db_count == 2'd0 || (db_count == 2'd1 && take_db))) begin
            db_head_qp <= db_qp;
            db_head_index <= db_prod_index;
        end
    end

    always @(posedge clk) begin
        if (db_accept) begin
            db_tail_qp <= db_qp;
            db_tail_index <= db_prod_index;
        end
    end

    // Age the waiting side operations
    always @(posedge clk) begin
        if (reset || !db_nonempty || take_db) begin
            db_wait <= 3'd0;
        end else if (!db_expired) begin
            db_wait <= db_wait + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset || !ring_pending || take_ring) begin
            ring_wait <= 3'd0;
        end else if (!ring_expired) begin
            ring_wait <= ring_wait + 3'd1;
        end
    end

    // Capture a ring index access
    always @(posedge clk) begin
        if (reset) begin
            ring_pending <= 1'b0;
        end else if (idx_reg_valid) begin
            ring_pending <= 1'b1;
        end else if (take_ring) begin
            ring_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (idx_reg_valid) begin
            ring_write <= reg_write;
            ring_consumer <= reg_addr[8];
            ring_qp <= reg_addr[7:0];
            ring_value <= reg_wdata[15:0];
        end
    end

    // Clear every index word after reset
    always @(posedge clk) begin
        if (reset) begin
            clearing <= 1'b1;
            clear_word <= 6'd0;
        end else if (clearing) begin
            clearing <= clear_word != 6'd63;
            clear_word <= clear_word + 6'd1;
        end
    end

    // Load stage 1
    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= take_claim || take_ring || take_db;
        end
    end

    always @(posedge clk) begin
        if (take_ring) begin
            s1_op <= ring_write ? OP_WRITE : OP_READ;
            s1_consumer <= ring_consumer;
            s1_qp <= ring_qp;
            s1_value <= ring_value;
        end else if (take_db) begin
            s1_op <= OP_DOORBELL;
            s1_consumer <= 1'b0;
            s1_qp <= db_head_qp;
            s1_value <= db_head_index;
        end else begin
            s1_op <= OP_CLAIM;
            s1_consumer <= 1'b1;
            s1_qp <= claim_req_qp;
            s1_value <= 16'd0;
        end
    end

    // Load stage 2
    always @(posedge clk) begin
        if (reset) begin
            s2_valid <= 1'b0;
            s2_forward <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_forward <= s1_valid && s2_valid && s1_qp[7:2] == s2_qp[7:2];
        end
    end

    always @(posedge clk) begin
        s2_op <= s1_op;
        s2_consumer <= s1_consumer;
        s2_qp <= s1_qp;
        s2_value <= s1_value;
    end

    // Take the word written last cycle from the forward registers, because
    // the register file returns garbage for a word written in the read cycle.
    wire [63:0] producer_word = s2_forward ? forward_producer : producer_rdata;
    wire [63:0] consumer_word = s2_forward ? forward_consumer : consumer_rdata;

    // Decode the op and its lane
    wire [1:0] lane = s2_qp[1:0];
    wire is_claim = s2_op == OP_CLAIM;
    wire is_doorbell = s2_op == OP_DOORBELL;
    wire is_write = s2_op == OP_WRITE;
    wire is_read = s2_op == OP_READ;
    wire write_producer = s2_valid && (is_doorbell || (is_write && !s2_consumer));
    wire write_consumer = s2_valid && (is_claim || (is_write && s2_consumer));
    wire [63:0] lane_mask = {{16{lane == 2'd3}}, {16{lane == 2'd2}}, {16{lane == 2'd1}}, {16{lane == 2'd0}}};

    // Compare and increment every lane in parallel, so that no lane select
    // sits between the register file output and its write data.
    wire [3:0]  lane_available;
    wire [63:0] consumer_merged;
    wire [63:0] producer_merged;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : lane_logic
            wire [15:0] lane_producer = producer_word[16 * i +: 16];
            wire [15:0] lane_consumer = consumer_word[16 * i +: 16];
            wire [15:0] lane_consumer_next = lane_consumer + 16'd1;
            wire        selected = lane == i;

            assign lane_available[i] = lane_producer != lane_consumer;

            assign consumer_merged[16 * i +: 16] = !selected ? lane_consumer :
                                                   !is_claim ? s2_value :
                                                   lane_available[i] ? lane_consumer_next : lane_consumer;

            assign producer_merged[16 * i +: 16] = selected ? s2_value : lane_producer;
        end
    endgenerate

    // Select the lane for the response and the ring
    reg [15:0] producer_index;
    reg [15:0] consumer_index;
    reg        available;

    always @(*) begin
        case (lane)
            2'd0: producer_index = producer_word[15:0];
            2'd1: producer_index = producer_word[31:16];
            2'd2: producer_index = producer_word[47:32];
            default: producer_index = producer_word[63:48];
        endcase
    end

    always @(*) begin
        case (lane)
            2'd0: consumer_index = consumer_word[15:0];
            2'd1: consumer_index = consumer_word[31:16];
            2'd2: consumer_index = consumer_word[47:32];
            default: consumer_index = consumer_word[63:48];
        endcase
    end

    always @(*) begin
        case (lane)
            2'd0: available = lane_available[0];
            2'd1: available = lane_available[1];
            2'd2: available = lane_available[2];
            default: available = lane_available[3];
        endcase
    end

    always @(posedge clk) begin
        forward_producer <= write_producer ? producer_merged : producer_word;
        forward_consumer <= write_consumer ? consumer_merged : consumer_word;
    end

    // Respond to the claim
    always @(posedge clk) begin
        if (reset) begin
            claim_rsp_valid <= 1'b0;
        end else begin
            claim_rsp_valid <= s2_valid && is_claim;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            claim_rsp_ok <= 1'b0;
            claim_rsp_wqe <= 16'd0;
        end else if (s2_valid && is_claim) begin
            claim_rsp_ok <= available;
            claim_rsp_wqe <= consumer_index;
        end
    end

    // Answer the ring access
    wire ring_done = s2_valid && (is_read || is_write);

    always @(posedge clk) begin
        if (reset) begin
            idx_reg_done <= 1'b0;
        end else begin
            idx_reg_done <= ring_done;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            idx_reg_rdata <= 64'd0;
        end else if (ring_done) begin
            idx_reg_rdata <= {48'd0, !is_read ? 16'd0 : s2_consumer ? consumer_index : producer_index};
        end
    end

    // Drive the register files, the clear taking the write port after reset
    wire        sweep = clearing && !reset;
    wire [5:0]  write_word = sweep ? clear_word : s2_qp[7:2];
    wire [63:0] write_mask = sweep ? 64'hFFFF_FFFF_FFFF_FFFF : lane_mask;
    wire [63:0] producer_wdata = sweep ? 64'd0 : {4{s2_value}};
    wire [63:0] consumer_wdata = consumer_merged & {64{!sweep}};

    ude_regfile_64x64 u_idx_prod (
        .clk(clk),
        .scan_en(scan_en),
        .ren(s1_valid),
        .raddr(s1_qp[7:2]),
        .rdata(producer_rdata),
        .wen(write_producer || sweep),
        .waddr(write_word),
        .wdata(producer_wdata),
        .wmask(write_mask)
    );

    ude_regfile_64x64 u_idx_cons (
        .clk(clk),
        .scan_en(scan_en),
        .ren(s1_valid),
        .raddr(s1_qp[7:2]),
        .rdata(consumer_rdata),
        .wen(write_consumer || sweep),
        .waddr(write_word),
        .wdata(consumer_wdata),
        .wmask(write_mask)
    );

endmodule
