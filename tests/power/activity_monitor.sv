// Cycles with work in each unit of the workload run, over the whole run and over a window
`timescale 1ns/1ps

`define CORE hdbtrx_tb.dut.u_core

module activity_monitor;

    // Link clock
    localparam int LINK_ROWS = 37;

    string link_name [LINK_ROWS] = '{
        "link_rx rx_dv_reg",
        "link_rx packet_word",
        "link_rx pay_valid",
        "link_rx ts_valid",
        "unpacker pay_valid",
        "unpacker px_valid",
        "chroma_resampler px_valid",
        "chroma_resampler read_request",
        "chroma_resampler write_request",
        "chroma_resampler write_pending",
        "chroma_resampler drain_active",
        "chroma_resampler fetch3.read",
        "chroma_resampler stage1 valid|sof|sol|eol",
        "chroma_resampler stage6 valid|sof|sol|eol",
        "chroma_resampler rs_valid|sof|sol|eol",
        "lb_luma MEN",
        "lb_chroma0 MEN",
        "lb_chroma1 MEN",
        "lb_chroma2 MEN",
        "horizontal_filter push",
        "horizontal_filter tap_valid|sof|sol|eol",
        "horizontal_filter product_valid|sof|sol|eol",
        "horizontal_filter sum_valid|sof|sol|eol",
        "horizontal_filter hf_valid|sof|sol|eol",
        "color_converter pipe[0] valid|sof|sol|eol",
        "color_converter pipe[1] valid|sof|sol|eol",
        "color_converter pipe[2] valid|sof|sol|eol",
        "color_converter pipe[3] valid|sof|sol|eol",
        "fifo_write_side cc_valid",
        "fifo_write_side place",
        "fifo_write_side write_en",
        "fifo_ram0 A_MEN",
        "fifo_ram1 A_MEN",
        "fifo_ram2 A_MEN",
        "dpll pd_valid",
        "synth_port active",
        "mbist bist_mode"
    };

    logic link_active [LINK_ROWS];
    logic link_clock;

    assign link_clock = `CORE.clk_link;

    always_comb begin
        link_active[0] = `CORE.u_link_rx.rx_dv_reg;
        link_active[1] = `CORE.u_link_rx.packet_word;
        link_active[2] = `CORE.u_link_rx.pay_valid;
        link_active[3] = `CORE.u_link_rx.ts_valid;
        link_active[4] = `CORE.u_unpacker.pay_valid;
        link_active[5] = `CORE.u_unpacker.px_valid;
        link_active[6] = `CORE.u_chroma_resampler.px_valid;
        link_active[7] = `CORE.u_chroma_resampler.read_request;
        link_active[8] = `CORE.u_chroma_resampler.write_request;
        link_active[9] = `CORE.u_chroma_resampler.write_pending;
        link_active[10] = `CORE.u_chroma_resampler.drain_active;
        link_active[11] = `CORE.u_chroma_resampler.fetch3.read;
        link_active[12] = `CORE.u_chroma_resampler.stage1.valid | `CORE.u_chroma_resampler.stage1.sof
            | `CORE.u_chroma_resampler.stage1.sol | `CORE.u_chroma_resampler.stage1.eol;
        link_active[13] = `CORE.u_chroma_resampler.stage6.valid | `CORE.u_chroma_resampler.stage6.sof
            | `CORE.u_chroma_resampler.stage6.sol | `CORE.u_chroma_resampler.stage6.eol;
        link_active[14] = `CORE.u_chroma_resampler.rs_valid | `CORE.u_chroma_resampler.rs_sof
            | `CORE.u_chroma_resampler.rs_sol | `CORE.u_chroma_resampler.rs_eol;
        link_active[15] = `CORE.u_lb_luma.u_macro.A_MEN;
        link_active[16] = `CORE.u_lb_chroma0.u_macro.A_MEN;
        link_active[17] = `CORE.u_lb_chroma1.u_macro.A_MEN;
        link_active[18] = `CORE.u_lb_chroma2.u_macro.A_MEN;
        link_active[19] = `CORE.u_horizontal_filter.push;
        link_active[20] = `CORE.u_horizontal_filter.tap_valid | `CORE.u_horizontal_filter.tap_sof
            | `CORE.u_horizontal_filter.tap_sol | `CORE.u_horizontal_filter.tap_eol;
        link_active[21] = `CORE.u_horizontal_filter.product_valid | `CORE.u_horizontal_filter.product_sof
            | `CORE.u_horizontal_filter.product_sol | `CORE.u_horizontal_filter.product_eol;
        link_active[22] = `CORE.u_horizontal_filter.sum_valid | `CORE.u_horizontal_filter.sum_sof
            | `CORE.u_horizontal_filter.sum_sol | `CORE.u_horizontal_filter.sum_eol;
        link_active[23] = `CORE.u_horizontal_filter.hf_valid | `CORE.u_horizontal_filter.hf_sof
            | `CORE.u_horizontal_filter.hf_sol | `CORE.u_horizontal_filter.hf_eol;
        for (int stage = 0; stage < 4; stage++) begin
            link_active[24 + stage] = `CORE.u_color_converter.valid_pipe[stage] | `CORE.u_color_converter.sof_pipe[stage]
                | `CORE.u_color_converter.sol_pipe[stage] | `CORE.u_color_converter.eol_pipe[stage];
        end
        link_active[28] = `CORE.u_elastic_fifo.u_write_side.cc_valid;
        link_active[29] = `CORE.u_elastic_fifo.u_write_side.place;
        link_active[30] = `CORE.u_elastic_fifo.u_write_side.write_en;
        link_active[31] = `CORE.u_fifo_ram0.u_macro.A_MEN;
        link_active[32] = `CORE.u_fifo_ram1.u_macro.A_MEN;
        link_active[33] = `CORE.u_fifo_ram2.u_macro.A_MEN;
        link_active[34] = `CORE.u_dpll.pd_valid;
        link_active[35] = `CORE.u_synth_port.active;
        link_active[36] = `CORE.u_mbist.bist_mode;
    end

    // Pixel clock
    localparam int PIXEL_ROWS = 7;

    string pixel_name [PIXEL_ROWS] = '{
        "fifo_read_side read_en",
        "fifo_read_side buffer load",
        "fifo_read_side take",
        "fifo_ram0 B_MEN",
        "raster_gen running",
        "raster_gen pix_de",
        "pixel_counter (free running)"
    };

    logic pixel_active [PIXEL_ROWS];
    logic pixel_clock;

    assign pixel_clock = `CORE.clk_pix;

    always_comb begin
        pixel_active[0] = `CORE.u_elastic_fifo.u_read_side.read_en;
        // The prefetch buffer loads a word from the read pipeline, or moves the back word forward
        pixel_active[1] = ~`CORE.u_elastic_fifo.u_read_side.clear_buffer
            & (`CORE.u_elastic_fifo.u_read_side.read_stage2
               | (`CORE.u_elastic_fifo.u_read_side.vacate & `CORE.u_elastic_fifo.u_read_side.back_valid));
        pixel_active[2] = `CORE.u_elastic_fifo.u_read_side.take;
        pixel_active[3] = `CORE.u_fifo_ram0.u_macro.B_MEN;
        pixel_active[4] = `CORE.u_raster_gen.running;
        pixel_active[5] = `CORE.u_raster_gen.pix_de;
        pixel_active[6] = 1'b1;
    end

    // Window
    // Given as +activity_from_ns and +activity_to_ns, an edge counts when from <= time < to
    real window_from_ns = -1.0;
    real window_to_ns = -1.0;
    bit window_given = 1'b0;

    initial begin
        window_given = $value$plusargs("activity_from_ns=%f", window_from_ns)
                     & $value$plusargs("activity_to_ns=%f", window_to_ns);
    end

    function automatic bit in_window();
        return window_given && $realtime >= window_from_ns && $realtime < window_to_ns;
    endfunction

    // Counts
    longint link_cycles = 0;
    longint link_count [LINK_ROWS];
    longint pixel_cycles = 0;
    longint pixel_count [PIXEL_ROWS];
    longint window_link_cycles = 0;
    longint window_link_count [LINK_ROWS];
    longint window_pixel_cycles = 0;
    longint window_pixel_count [PIXEL_ROWS];

    initial begin
        foreach (link_count[index]) link_count[index] = 0;
        foreach (pixel_count[index]) pixel_count[index] = 0;
        foreach (window_link_count[index]) window_link_count[index] = 0;
        foreach (window_pixel_count[index]) window_pixel_count[index] = 0;
    end

    always @(posedge link_clock) begin
        link_cycles++;
        foreach (link_count[index]) link_count[index] += longint'(link_active[index] === 1'b1);
        if (in_window()) begin
            window_link_cycles++;
            foreach (window_link_count[index]) window_link_count[index] += longint'(link_active[index] === 1'b1);
        end
    end

    always @(posedge pixel_clock) begin
        pixel_cycles++;
        foreach (pixel_count[index]) pixel_count[index] += longint'(pixel_active[index] === 1'b1);
        if (in_window()) begin
            window_pixel_cycles++;
            foreach (window_pixel_count[index]) window_pixel_count[index] += longint'(pixel_active[index] === 1'b1);
        end
    end

    // Table
    // Numbers are padded by hand, since a %9d field comes out left-aligned in this simulator
    function automatic string number(longint value);
        string text = $sformatf("%0d", value);
        while (text.len() < 9) text = {" ", text};
        return text;
    endfunction

    function automatic string row(string name, string clock, longint count, longint total);
        return $sformatf("ACTIVITY %-44s %-6s %s %s %7.2f", name, clock, number(count), number(total), 100.0 * count / total);
    endfunction

    function automatic void show_table(string title, longint link_total, longint link_counts [LINK_ROWS],
                                       longint pixel_total, longint pixel_counts [PIXEL_ROWS]);
        $display("ACTIVITY %s", title);
        $display("ACTIVITY ");
        $display("ACTIVITY %-44s %-6s %9s %9s %7s", "signal", "clock", "active", "total", "percent");
        foreach (link_name[index])
            $display(row(link_name[index], "link", link_counts[index], link_total));
        foreach (pixel_name[index])
            $display(row(pixel_name[index], "pixel", pixel_counts[index], pixel_total));
        $display("ACTIVITY ");
    endfunction

    final begin
        show_table("Whole run", link_cycles, link_count, pixel_cycles, pixel_count);
        if (window_given)
            show_table($sformatf("Window from %0.1f ns to %0.1f ns", window_from_ns, window_to_ns),
                       window_link_cycles, window_link_count, window_pixel_cycles, window_pixel_count);
        // A clock that never ran means the monitor watched the wrong net, and an empty window a wrong window
        if (link_cycles == 0 || pixel_cycles == 0)
            $display("ACTIVITY FAIL: %0d link and %0d pixel cycles seen", link_cycles, pixel_cycles);
        else if (window_given && (window_link_cycles == 0 || window_pixel_cycles == 0))
            $display("ACTIVITY FAIL: %0d link and %0d pixel cycles inside the window", window_link_cycles, window_pixel_cycles);
        else
            $display("ACTIVITY DONE");
    end

endmodule
