// Signaling fields, packet start and the RU decode that writes every subblock's descriptor.
module rud_ru_decode (
    input  logic clk,
    input  logic rst_n,
    input  logic sig_valid,
    input  logic [3:0] sig_field,
    input  logic [15:0] sig_value,
    input  logic sig_done,
    output logic packet_start,
    output logic [3:0] active_subblocks,
    output logic allocation_error,
    output logic decode_write_valid,
    output logic [1:0] decode_write_subblock,
    output logic [5:0] decode_write_address,
    output logic [15:0] decode_write_data,
    input  logic decode_write_ready
);

    // RU KINDS OF THE SIGNALING FIELD
    localparam logic [3:0] KIND_RU26 = 4'd0;
    localparam logic [3:0] KIND_RU52 = 4'd1;
    localparam logic [3:0] KIND_RU106 = 4'd2;
    localparam logic [3:0] KIND_RU242 = 4'd3;
    localparam logic [3:0] KIND_RU484 = 4'd4;
    localparam logic [3:0] KIND_RU996 = 4'd5;
    localparam logic [3:0] KIND_RU2X996 = 4'd6;
    localparam logic [3:0] KIND_RU4X996 = 4'd7;
    localparam logic [3:0] KIND_MRU52_26 = 4'd8;
    localparam logic [3:0] KIND_MRU106_26 = 4'd9;
    localparam logic [3:0] KIND_MRU484_242 = 4'd10;

    // RU SHAPES WITHIN ONE SUBBLOCK
    localparam logic [3:0] SHAPE_NONE = 4'd0;
    localparam logic [3:0] SHAPE_RU26 = 4'd1;
    localparam logic [3:0] SHAPE_RU52 = 4'd2;
    localparam logic [3:0] SHAPE_RU106 = 4'd3;
    localparam logic [3:0] SHAPE_RU242 = 4'd4;
    localparam logic [3:0] SHAPE_RU484 = 4'd5;
    localparam logic [3:0] SHAPE_RU996 = 4'd6;
    localparam logic [3:0] SHAPE_MRU52_26 = 4'd7;
    localparam logic [3:0] SHAPE_MRU106_26 = 4'd8;
    localparam logic [3:0] SHAPE_MRU484_242 = 4'd9;

    // Per shape: N_SD, D_TM, D_TM with DCM, R, R with DCM, segments, pilot positions. The unused codes
    // read as no RU.
    localparam logic [47:0] SHAPE_TABLE [16] = '{
        {10'd0, 5'd0, 5'd0, 10'd0, 10'd0, 3'd0, 5'd0},
        {10'd24, 5'd1, 5'd1, 10'd24, 10'd12, 3'd1, 5'd2},
        {10'd48, 5'd3, 5'd1, 10'd16, 10'd24, 3'd1, 5'd4},
        {10'd102, 5'd6, 5'd3, 10'd17, 10'd17, 3'd1, 5'd4},
        {10'd234, 5'd9, 5'd9, 10'd26, 10'd13, 3'd1, 5'd8},
        {10'd468, 5'd12, 5'd9, 10'd39, 10'd26, 3'd2, 5'd16},
        {10'd980, 5'd20, 5'd14, 10'd49, 10'd35, 3'd2, 5'd16},
        {10'd72, 5'd3, 5'd1, 10'd24, 10'd36, 3'd2, 5'd6},
        {10'd126, 5'd6, 5'd3, 10'd21, 10'd21, 3'd2, 5'd6},
        {10'd702, 5'd9, 5'd9, 10'd78, 10'd39, 3'd3, 5'd24},
        48'd0,
        48'd0,
        48'd0,
        48'd0,
        48'd0,
        48'd0
    };

    // TONE PLAN
    localparam logic [4*10-1:0] BLOCK_START = {10'd771, 10'd524, 10'd259, 10'd12};
    localparam logic [16*8-1:0] RU26_START = {56'd0, 8'd215, 8'd189, 8'd163, 8'd137, 8'd108, 8'd79, 8'd53, 8'd27, 8'd1};
    localparam logic [8*9-1:0] RU996_PILOT_OFFSET = {9'd468, 9'd400, 9'd334, 9'd266, 9'd226, 9'd158, 9'd92, 9'd24};

    // SIGNALING FIELDS
    logic [2:0] bandwidth;
    logic [15:0] puncturing;
    logic [3:0] ru_kind;
    logic [7:0] ru_index;
    logic dcm;
    logic [6:0] pilot_offset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bandwidth <= '0;
            puncturing <= '0;
            ru_kind <= '0;
            ru_index <= '0;
            dcm <= 1'b0;
            pilot_offset <= '0;
        end else if (sig_valid) begin
            case (sig_field)
                4'd0: bandwidth <= sig_value[2:0];
                4'd1: puncturing <= sig_value;
                4'd2: {ru_index, ru_kind} <= sig_value[11:0];
                4'd3: dcm <= sig_value[0];
                4'd4: pilot_offset <= sig_value[6:0];
                default: ;
            endcase
        end
    end

    // PACKET START
    // The field write of the sig_done cycle lands at the same edge, so the decode below sees it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            packet_start <= 1'b0;
        end else begin
            packet_start <= sig_done;
        end
    end

    // RU DECODE
    logic [3:0] subblocks_in_bandwidth;
    logic [3:0] ru_subblocks;
    logic [7:0] index_count;
    logic [3:0] small_shape;
    logic [3:0] channel_block;
    logic [3:0] local_index;
    logic [3:0] decoded_shape [4];
    logic [1:0] decoded_block [4];
    logic [3:0] kept;
    logic pattern_error;
    logic decode_error;

    always_comb begin
        case (bandwidth)
            3'd2: subblocks_in_bandwidth = 4'b0001;
            3'd3: subblocks_in_bandwidth = 4'b0011;
            3'd4: subblocks_in_bandwidth = 4'b1111;
            default: subblocks_in_bandwidth = 4'b0000;
        endcase
    end

    always_comb begin
        case (ru_kind)
            KIND_RU26: index_count = 8'd144;
            KIND_RU52: index_count = 8'd64;
            KIND_RU106: index_count = 8'd32;
            KIND_RU242: index_count = 8'd16;
            KIND_RU484: index_count = 8'd8;
            KIND_RU996: index_count = 8'd4;
            KIND_RU2X996: index_count = 8'd2;
            KIND_RU4X996: index_count = 8'd1;
            KIND_MRU52_26: index_count = 8'd32;
            KIND_MRU106_26: index_count = 8'd32;
            KIND_MRU484_242: index_count = 8'd16;
            default: index_count = 8'd0;
        endcase
    end

    // RUs within one 242-tone block: block g of the channel and the local index
    always_comb begin
        case (ru_kind)
            KIND_RU26: small_shape = SHAPE_RU26;
            KIND_RU52: small_shape = SHAPE_RU52;
            KIND_RU106: small_shape = SHAPE_RU106;
            KIND_RU242: small_shape = SHAPE_RU242;
            KIND_MRU52_26: small_shape = SHAPE_MRU52_26;
            KIND_MRU106_26: small_shape = SHAPE_MRU106_26;
            default: small_shape = SHAPE_NONE;
        endcase
        case (ru_kind)
            KIND_RU26: begin
                channel_block = 4'(ru_index / 8'd9);
                local_index = 4'(ru_index % 8'd9);
            end
            KIND_RU52: begin
                channel_block = ru_index[5:2];
                local_index = {2'b00, ru_index[1:0]};
            end
            KIND_RU242: begin
                channel_block = ru_index[3:0];
                local_index = '0;
            end
            default: begin
                channel_block = ru_index[4:1];
                local_index = {3'b000, ru_index[0]};
            end
        endcase
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            decoded_shape[b] = SHAPE_NONE;
            decoded_block[b] = '0;
        end
        ru_subblocks = '0;
        pattern_error = 1'b0;
        kept = '0;

        if (small_shape != SHAPE_NONE) begin
            ru_subblocks[channel_block[3:2]] = 1'b1;
            decoded_shape[channel_block[3:2]] = small_shape;
            decoded_block[channel_block[3:2]] = channel_block[1:0];
        end

        if (ru_kind == KIND_RU484) begin
            ru_subblocks[ru_index[2:1]] = 1'b1;
            decoded_shape[ru_index[2:1]] = SHAPE_RU484;
            decoded_block[ru_index[2:1]] = {1'b0, ru_index[0]};
        end

        if (ru_kind == KIND_MRU484_242) begin
            ru_subblocks[ru_index[3:2]] = 1'b1;
            decoded_shape[ru_index[3:2]] = SHAPE_MRU484_242;
            decoded_block[ru_index[3:2]] = ru_index[1:0];
        end

        // RU996 in each subblock of the RU, less its punctured 242-tone blocks
        if (ru_kind == KIND_RU996) begin
            ru_subblocks[ru_index[1:0]] = 1'b1;
        end
        if (ru_kind == KIND_RU2X996) begin
            ru_subblocks = ru_index[0] ? 4'b1100 : 4'b0011;
        end
        if (ru_kind == KIND_RU4X996) begin
            ru_subblocks = 4'b1111;
        end
        if (ru_kind == KIND_RU996 || ru_kind == KIND_RU2X996 || ru_kind == KIND_RU4X996) begin
            for (int b = 0; b < 4; b++) begin
                if (ru_subblocks[b]) begin
                    kept = ~puncturing[4 * b +: 4];
                    case (kept)
                        4'b1111: decoded_shape[b] = SHAPE_RU996;
                        4'b1110,
                        4'b1101,
                        4'b1011,
                        4'b0111: decoded_shape[b] = SHAPE_MRU484_242;
                        4'b0011,
                        4'b1100: decoded_shape[b] = SHAPE_RU484;
                        4'b0001,
                        4'b0010,
                        4'b0100,
                        4'b1000: decoded_shape[b] = SHAPE_RU242;
                        4'b0000: decoded_shape[b] = SHAPE_NONE;
                        default: pattern_error = 1'b1;
                    endcase
                    case (kept)
                        4'b1110,
                        4'b0001: decoded_block[b] = 2'd0;
                        4'b1101,
                        4'b0010,
                        4'b1100: decoded_block[b] = 2'd1;
                        4'b1011,
                        4'b0100: decoded_block[b] = 2'd2;
                        4'b0111,
                        4'b1000: decoded_block[b] = 2'd3;
                        default: decoded_block[b] = 2'd0;
                    endcase
                end
            end
        end
    end

    assign decode_error = subblocks_in_bandwidth == '0
        || ru_kind > KIND_MRU484_242
        || ru_index >= index_count
        || (ru_subblocks & ~subblocks_in_bandwidth) != '0
        || (puncturing != '0 && ru_kind != KIND_RU996 && ru_kind != KIND_RU2X996 && ru_kind != KIND_RU4X996)
        || pattern_error;

    // PLAN
    // The decode is kept at packet start, so that fields written during the descriptor writes wait for
    // the next packet.
    logic [3:0] plan_shape [4];
    logic [1:0] plan_block [4];
    logic [3:0] plan_local;
    logic plan_dcm;
    logic [6:0] plan_offset;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                plan_shape[b] <= SHAPE_NONE;
                plan_block[b] <= '0;
            end
            plan_local <= '0;
            plan_dcm <= 1'b0;
            plan_offset <= '0;
            active_subblocks <= '0;
            allocation_error <= 1'b0;
        end else begin
            if (packet_start) begin
                for (int b = 0; b < 4; b++) begin
                    plan_shape[b] <= decode_error ? SHAPE_NONE : decoded_shape[b];
                    plan_block[b] <= decoded_block[b];
                    active_subblocks[b] <= !decode_error && decoded_shape[b] != SHAPE_NONE;
                end
                plan_local <= local_index;
                plan_dcm <= dcm;
                plan_offset <= pilot_offset;
            end
            allocation_error <= packet_start && decode_error;
        end
    end

    // DESCRIPTOR WRITES
    // Subblock by subblock, addresses 0x00 to 0x27, inactive subblocks as zeros.
    localparam logic [5:0] LAST_ADDRESS = 6'h27;

    logic writing;
    logic [1:0] next_subblock;
    logic [5:0] next_address;
    logic output_free;
    logic word_ready;
    logic last_word;
    logic [15:0] word;

    assign output_free = !decode_write_valid || decode_write_ready;
    assign word_ready = writing && !packet_start;
    assign last_word = next_subblock == 2'd3 && next_address == LAST_ADDRESS;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writing <= 1'b0;
            next_subblock <= '0;
            next_address <= '0;
        end else if (packet_start) begin
            writing <= 1'b1;
            next_subblock <= '0;
            next_address <= '0;
        end else if (word_ready && output_free) begin
            if (last_word) begin
                writing <= 1'b0;
            end
            if (next_address == LAST_ADDRESS) begin
                next_address <= '0;
                next_subblock <= next_subblock + 2'd1;
            end else begin
                next_address <= next_address + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decode_write_valid <= 1'b0;
        end else if (output_free) begin
            decode_write_valid <= word_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (word_ready && output_free) begin
            decode_write_subblock <= next_subblock;
            decode_write_address <= next_address;
            decode_write_data <= word;
        end
    end

    // DESCRIPTOR WORD
    logic [3:0] shape;
    logic [1:0] block;
    logic [47:0] shape_entry;
    logic [9:0] data_tones;
    logic [4:0] distance;
    logic [9:0] rows;
    logic [2:0] segment_count;
    logic [4:0] pilot_count;
    logic [23:0] pilot_use;

    assign shape = plan_shape[next_subblock];
    assign block = plan_block[next_subblock];
    assign shape_entry = SHAPE_TABLE[shape];
    assign data_tones = shape_entry[47:38];
    assign distance = plan_dcm ? shape_entry[32:28] : shape_entry[37:33];
    assign rows = plan_dcm ? shape_entry[17:8] : shape_entry[27:18];
    assign segment_count = shape_entry[7:5];
    assign pilot_count = shape_entry[4:0];

    // MRU484+242 correlates only the 16 pilots of its complete 484-tone half.
    always_comb begin
        if (shape == SHAPE_MRU484_242) begin
            pilot_use = block[1] ? 24'h00ffff : 24'hffff00;
        end else begin
            pilot_use = ~(24'hffffff << pilot_count);
        end
    end

    // Segment j of the RU, as a base tone index and first and last offsets from it
    logic [1:0] segment;
    logic [3:0] ru52_first;
    logic [1:0] segment_block;
    logic [9:0] segment_base;
    logic [9:0] segment_first;
    logic [9:0] segment_last;
    logic [9:0] segment_tone;

    assign segment = next_address[1:0];
    assign ru52_first = {plan_local[2:0], 1'b0} + {3'd0, plan_local[1]};

    always_comb begin
        segment_block = block;
        segment_first = '0;
        segment_last = 10'd241;
        case (shape)
            SHAPE_RU26: begin
                segment_first = 10'(RU26_START[8 * plan_local +: 8]);
                segment_last = segment_first + 10'd25;
            end
            SHAPE_RU52: begin
                segment_first = 10'(RU26_START[8 * ru52_first +: 8]);
                segment_last = segment_first + 10'd51;
            end
            SHAPE_RU106: begin
                segment_first = plan_local[0] ? 10'd136 : 10'd0;
                segment_last = segment_first + 10'd105;
            end
            SHAPE_MRU52_26: begin
                segment_first = (segment[0] ^ plan_local[0]) ? 10'd108 : (plan_local[0] ? 10'd137 : 10'd53);
                segment_last = (segment[0] ^ plan_local[0]) ? 10'd133 : (plan_local[0] ? 10'd188 : 10'd104);
            end
            SHAPE_MRU106_26: begin
                segment_first = (segment[0] ^ plan_local[0]) ? 10'd108 : (plan_local[0] ? 10'd136 : 10'd0);
                segment_last = (segment[0] ^ plan_local[0]) ? 10'd133 : (plan_local[0] ? 10'd241 : 10'd105);
            end
            SHAPE_RU484: begin
                segment_block = {block[0], segment[0]};
            end
            SHAPE_MRU484_242: begin
                segment_block = segment >= block ? segment + 2'd1 : segment;
            end
            SHAPE_RU996: begin
                segment_first = segment[0] ? 10'd515 : 10'd12;
                segment_last = segment[0] ? 10'd1012 : 10'd509;
            end
            default: ;
        endcase
        segment_base = shape == SHAPE_RU996 ? 10'd0 : BLOCK_START[10 * segment_block +: 10];
        segment_tone = segment_base + (next_address[2] ? segment_last : segment_first);
    end

    // Pilot position e, as the slot of an RU26 pilot in a 242-tone block; RU996 has its own offsets.
    // Slot 2m is pilot 5 of RU26 m and slot 2m + 1 its pilot 19.
    logic [4:0] pilot;
    logic [4:0] slot;
    logic [1:0] pilot_block;
    logic [9:0] slot_offset;
    logic [9:0] ru996_pilot;
    logic [9:0] pilot_position;

    assign pilot = 5'(next_address - 6'h10);

    always_comb begin
        pilot_block = block;
        case (shape)
            SHAPE_RU26: slot = {plan_local[3:0], 1'b0} + pilot;
            SHAPE_RU52: slot = {ru52_first, 1'b0} + pilot;
            SHAPE_RU106: slot = (plan_local[0] ? 5'd11 : 5'd0) + {pilot[3:0], 1'b0};
            SHAPE_MRU52_26: slot = (plan_local[0] ? 5'd8 : 5'd4) + pilot;
            SHAPE_MRU106_26: begin
                if (plan_local[0]) begin
                    slot = pilot < 5'd2 ? 5'd8 + pilot : {pilot[3:0], 1'b0} + 5'd7;
                end else begin
                    slot = pilot < 5'd4 ? {pilot[3:0], 1'b0} : pilot + 5'd4;
                end
            end
            default: begin
                slot = pilot[2] ? {1'b0, pilot[2:0], 1'b0} + 5'd3 : {1'b0, pilot[2:0], 1'b0};
                if (shape == SHAPE_RU484) begin
                    pilot_block = {block[0], pilot[3]};
                end
                if (shape == SHAPE_MRU484_242) begin
                    pilot_block = pilot[4:3] >= block ? pilot[4:3] + 2'd1 : pilot[4:3];
                end
            end
        endcase
        slot_offset = 10'(RU26_START[8 * slot[4:1] +: 8]) + (slot[0] ? 10'd19 : 10'd5);
        if (pilot[3]) begin
            ru996_pilot = 10'd512 + 10'(RU996_PILOT_OFFSET[9 * pilot[2:0] +: 9]);
        end else begin
            ru996_pilot = 10'd512 - 10'(RU996_PILOT_OFFSET[9 * (3'd7 - pilot[2:0]) +: 9]);
        end
        pilot_position = shape == SHAPE_RU996 ? ru996_pilot : BLOCK_START[10 * pilot_block +: 10] + slot_offset;
    end

    // Word by address
    always_comb begin
        word = '0;
        if (shape != SHAPE_NONE) begin
            if (next_address == 6'h00) begin
                word = {7'd0, plan_offset, plan_dcm, 1'b1};
            end else if (next_address == 6'h01) begin
                word = 16'(data_tones);
            end else if (next_address == 6'h02) begin
                word = 16'(distance);
            end else if (next_address == 6'h03) begin
                word = 16'(rows);
            end else if (next_address == 6'h04) begin
                word = 16'(segment_count);
            end else if (next_address == 6'h05) begin
                word = 16'(pilot_count);
            end else if (next_address == 6'h06) begin
                word = pilot_use[15:0];
            end else if (next_address == 6'h07) begin
                word = 16'(pilot_use[23:16]);
            end else if (next_address[5:3] == 3'b001) begin
                if (3'(segment) < segment_count) begin
                    word = 16'(segment_tone);
                end
            end else if (pilot < pilot_count) begin
                word = 16'(pilot_position);
            end
        end
    end

    // ASSERTION ARMING
    // The checks start once reset has been low at three edges in a row, the shortest
    // reset that the synchronizer passes. A random start can leave the registered
    // resets low for up to two edges before the real reset, and checks armed by that
    // would judge random state.
    /* verilator lint_off PROCASSINIT */
    bit [2:0] reset_history = 3'b000;   // random starts keep a declared value
    /* verilator lint_on PROCASSINIT */
    logic     assertions_armed;

    always_ff @(posedge clk) begin
        if (!assertions_armed) begin
            reset_history <= {reset_history[1:0], !rst_n};
        end
    end

    assign assertions_armed = &reset_history;

    // CHECKS
    // A word that waits for ready stays as it is.
    a_write_held: assert property (@(posedge clk) disable iff (!assertions_armed || !rst_n)
        !$past(decode_write_valid && !decode_write_ready)
        || (decode_write_valid
            && decode_write_data == $past(decode_write_data)
            && decode_write_address == $past(decode_write_address)
            && decode_write_subblock == $past(decode_write_subblock)));

endmodule
