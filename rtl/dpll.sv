// Digital PLL that steers the pixel clock synthesizer from source timestamps and FIFO fill.
// Each timestamp is compared with our own pixel count, synchronized in Gray code, in the next cycle.
// The first difference after acquisition becomes the phase offset, and later ones run a PI loop
// with a fill term over eight one-cycle steps that end in a clamped word for the synthesizer.
// The word is held while the FIFO is not running or the pixel clock has stopped.
module dpll (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_dp_n,
    input  logic        scan_mode,

    // Pixel counter and timestamps
    input  logic [31:0] count_gray,
    input  logic        ts_valid,
    input  logic [31:0] ts_count,

    // FIFO status
    input  logic        fifo_running,
    input  logic        restart,
    input  logic [10:0] fill_words,

    // Settings
    input  logic [23:0] freq_nominal,
    input  logic [15:0] freq_range,
    input  logic [3:0]  kp_shift,
    input  logic [3:0]  ki_shift,
    input  logic [3:0]  kf_shift,
    input  logic [10:0] fill_target,
    input  logic [15:0] reacq_limit,
    input  logic [15:0] lock_limit,

    // Synthesizer word
    output logic        send,
    output logic [23:0] freq_word,

    // Status
    output logic        pd_valid,
    output logic        locked,
    output logic        acquired,
    output logic        pix_clock_stopped,
    output logic        reacquired,
    output logic [15:0] phase_error
);

    localparam logic [23:0] FREQ_WORD_RESET = 24'h800000;

    // Local count from the pixel domain
    logic [31:0] count_gray_sync;
    logic [31:0] count_binary;
    logic [31:0] local_count;

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_count_sync
        sync_bit #(.STAGES(2)) u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (count_gray[bit_index]),
            .q     (count_gray_sync[bit_index])
        );

        assign count_binary[bit_index] = ^count_gray_sync[31:bit_index];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_count <= '0;
        end else begin
            local_count <= count_binary;
        end
    end

    // Pixel clock stop detection
    // Only the low byte is compared. The count moves at most two steps per link cycle, so any
    // movement changes the low byte.
    logic [7:0] local_count_prev;
    logic [6:0] still_cycles;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_count_prev <= '0;
            still_cycles <= '0;
        end else begin
            local_count_prev <= local_count[7:0];
            if (local_count[7:0] != local_count_prev) begin
                still_cycles <= '0;
            end else if (!still_cycles[6]) begin
                still_cycles <= still_cycles + 7'd1;
            end
        end
    end

    assign pix_clock_stopped = still_cycles[6];

    logic hold;
    logic abort;

    assign hold = !fifo_running || pix_clock_stopped;
    assign abort = hold || restart;

    // Phase detector
    logic        pd_clk;
    logic [31:0] pd_diff_reg;

    clock_gate u_pd_gate (
        .clk         (clk),
        .enable      (ts_valid),
        .test_enable (scan_mode),
        .gated_clk   (pd_clk)
    );

    always_ff @(posedge pd_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            pd_diff_reg <= '0;
        end else begin
            pd_diff_reg <= ts_count - local_count;
        end
    end

    always_ff @(posedge clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            pd_valid <= 1'b0;
        end else begin
            pd_valid <= ts_valid;
        end
    end

    // Update sequence, one step per cycle
    // A timestamp that arrives while an update is in progress is dropped. Packet framing keeps
    // timestamps at least 22 cycles apart, well beyond the eight steps.
    logic [7:0] step;
    logic       start;
    logic       acquire;

    assign start = pd_valid && acquired && !abort && (step == 8'd0);
    assign acquire = pd_valid && !acquired && !abort;

    always_ff @(posedge clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            step <= '0;
        end else if (abort) begin
            step <= '0;
        end else begin
            step <= {step[6:0], start};
        end
    end

    // Offset, loaded on acquisition and on reacquisition
    logic        reacquire_now;
    logic        load_offset;
    logic        offset_clk;
    logic [31:0] offset;

    assign load_offset = acquire || (step[3] && reacquire_now);

    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (load_offset),
        .test_enable (scan_mode),
        .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            offset <= '0;
        end else begin
            offset <= pd_diff_reg;
        end
    end

    // Step 0: phase against the offset
    logic        phase_clk;
    logic [31:0] phase;

    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (step[0]),
        .test_enable (scan_mode),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            phase <= '0;
        end else begin
            phase <= pd_diff_reg - offset;
        end
    end

    // Step 1: saturate to 24 bits
    logic        error_clk;
    logic [23:0] error;
    logic        phase_fits;

    assign phase_fits = (phase[31:23] == 9'h000) || (phase[31:23] == 9'h1FF);

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (step[1]),
        .test_enable (scan_mode),
        .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            error <= '0;
        end else if (phase_fits) begin
            error <= phase[23:0];
        end else if (phase[31]) begin
            error <= 24'h800000;
        end else begin
            error <= 24'h7FFFFF;
        end
    end

    // Step 2: limits, lock and fill error
    logic [23:0] magnitude;
    logic        over_reacq;
    logic        over_lock;
    logic        over_reacq_prev;
    logic        reacquire;
    logic        error_fits;
    logic        decide_clk;
    logic [11:0] fill_error;
    logic [1:0]  lock_count;

    assign magnitude = error[23] ? (24'd0 - error) : error;
    assign over_reacq = magnitude > {8'd0, reacq_limit};
    assign over_lock = magnitude > {8'd0, lock_limit};
    assign reacquire = over_reacq && over_reacq_prev;
    assign error_fits = (error[23:15] == 9'h000) || (error[23:15] == 9'h1FF);

    clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (step[2]),
        .test_enable (scan_mode),
        .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            reacquire_now <= 1'b0;
            fill_error <= '0;
            phase_error <= '0;
        end else begin
            reacquire_now <= reacquire;
            fill_error <= {1'b0, fill_words} - {1'b0, fill_target};
            if (error_fits) begin
                phase_error <= error[15:0];
            end else if (error[23]) begin
                phase_error <= 16'h8000;
            end else begin
                phase_error <= 16'h7FFF;
            end
        end
    end

    // Acquisition and lock state
    always_ff @(posedge clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            acquired <= 1'b0;
            over_reacq_prev <= 1'b0;
            lock_count <= '0;
            locked <= 1'b0;
            reacquired <= 1'b0;
        end else if (abort) begin
            acquired <= 1'b0;
            over_reacq_prev <= 1'b0;
            lock_count <= '0;
            locked <= 1'b0;
            reacquired <= 1'b0;
        end else begin
            reacquired <= step[2] && reacquire;
            if (acquire) begin
                acquired <= 1'b1;
                over_reacq_prev <= 1'b0;
            end
            if (step[2]) begin
                over_reacq_prev <= over_reacq && !reacquire;
                if (over_lock || reacquire) begin
                    lock_count <= '0;
                    locked <= 1'b0;
                end else if (lock_count == 2'd3) begin
                    locked <= 1'b1;
                end else begin
                    lock_count <= lock_count + 2'd1;
                end
            end
        end
    end

    // Step 3: integrator and proportional sums
    // A reacquisition runs the update with zero phase error, so only the fill term acts.
    logic        sum_clk;
    logic [23:0] error_used;
    logic [15:0] fill_scaled;
    logic [23:0] proportional_term;
    logic [23:0] integral_term;
    logic [15:0] fill_term;
    logic [16:0] integrator;
    logic [24:0] integrator_sum;
    logic [24:0] direct_sum;

    assign error_used = reacquire_now ? 24'd0 : error;
    assign fill_scaled = {fill_error, 4'd0};
    assign proportional_term = $signed(error_used) >>> kp_shift;
    assign integral_term = $signed(error_used) >>> ki_shift;
    assign fill_term = $signed(fill_scaled) >>> kf_shift;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (step[3]),
        .test_enable (scan_mode),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            integrator_sum <= '0;
            direct_sum <= '0;
        end else begin
            integrator_sum <= {{8{integrator[16]}}, integrator} + {integral_term[23], integral_term};
            direct_sum <= {proportional_term[23], proportional_term} + {{9{fill_term[15]}}, fill_term};
        end
    end

    // Step 4: integrator clamped to the range
    logic        integrator_clk;
    logic [24:0] range_high;
    logic [24:0] range_low;

    assign range_high = {9'd0, freq_range};
    assign range_low = 25'd0 - range_high;

    clock_gate u_integrator_gate (
        .clk         (clk),
        .enable      (step[4]),
        .test_enable (scan_mode),
        .gated_clk   (integrator_clk)
    );

    always_ff @(posedge integrator_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator <= '0;
        end else if ($signed(integrator_sum) > $signed(range_high)) begin
            integrator <= range_high[16:0];
        end else if ($signed(integrator_sum) < $signed(range_low)) begin
            integrator <= range_low[16:0];
        end else begin
            integrator <= integrator_sum[16:0];
        end
    end

    // Step 5: offset from the nominal word
    logic        delta_clk;
    logic [25:0] delta;

    clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (step[5]),
        .test_enable (scan_mode),
        .gated_clk   (delta_clk)
    );

    always_ff @(posedge delta_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            delta <= '0;
        end else begin
            delta <= {direct_sum[24], direct_sum} + {{9{integrator[16]}}, integrator};
        end
    end

    // Step 6: offset clamped to the range
    logic        limit_clk;
    logic [16:0] delta_limited;

    clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (step[6]),
        .test_enable (scan_mode),
        .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk or negedge rst_dp_n) begin
        if (!rst_dp_n) begin
            delta_limited <= '0;
        end else if ($signed(delta) > $signed({range_high[24], range_high})) begin
            delta_limited <= range_high[16:0];
        end else if ($signed(delta) < $signed({range_low[24], range_low})) begin
            delta_limited <= range_low[16:0];
        end else begin
            delta_limited <= delta[16:0];
        end
    end

    // Step 7: frequency word
    // The word is also held inside 0 to 0xFFFFFF, for a nominal word that sits nearer than
    // the range to either end.
    logic        word_clk;
    logic [25:0] word_sum;

    assign word_sum = {2'b00, freq_nominal} + {{9{delta_limited[16]}}, delta_limited};

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (step[7]),
        .test_enable (scan_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_word <= FREQ_WORD_RESET;
        end else if (word_sum[25]) begin
            freq_word <= 24'h000000;
        end else if (word_sum[24]) begin
            freq_word <= 24'hFFFFFF;
        end else begin
            freq_word <= word_sum[23:0];
        end
    end

    // Sending
    // The send flop resets to 1, so the reset word goes out in the first cycle after rst_n
    // rises, without waiting for a timestamp or a pixel clock.
    logic [15:0] resend_count;
    logic        resend;

    assign resend = pix_clock_stopped && (resend_count == 16'hFFFF);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resend_count <= '0;
        end else if (!pix_clock_stopped) begin
            resend_count <= '0;
        end else begin
            resend_count <= resend_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send <= 1'b1;
        end else begin
            send <= step[7] || resend;
        end
    end

endmodule
