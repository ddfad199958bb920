// SPI target in mode 0, oversampled on the link clock, with sck edges found from the
// synchronized pin levels. A frame is 8 command bits {read, address[6:0]} and 16 data bits,
// MSB first. A read fetches the register right after the command and shifts it out from the
// next falling edge. A write is issued only when the 24th bit is taken, so a frame cut short
// by cs_n writes nothing.
module spi_target (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_enable,

    output logic        reg_write,
    output logic        reg_read,
    output logic [6:0]  reg_address,
    output logic [15:0] reg_write_data,
    input  logic [15:0] reg_read_data
);

    // Pin synchronizers
    logic sck_sync;
    logic cs_sync;
    logic cs_n_sync;
    logic mosi_sync;

    sync_bit #(.STAGES(2)) u_sck_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_sck),
        .q     (sck_sync)
    );

    // No reset, so that from the first cycle after the release its output is a sample of the pin
    // taken after rst_n rose. A reset value would read as a pin level that was never driven.
    sync_bit #(.STAGES(2)) u_cs_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (spi_cs_n),
        .q     (cs_n_sync)
    );

    assign cs_sync = !cs_n_sync;

    sync_bit #(.STAGES(2)) u_mosi_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_mosi),
        .q     (mosi_sync)
    );

    // Edge detection
    logic sck_prev;
    logic frame_active;
    logic sck_rise;
    logic sck_fall;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sck_prev <= 1'b0;
        end else begin
            sck_prev <= sck_sync;
        end
    end

    // A frame that is under way when rst_n rises is not decoded. Frames start only once spi_cs_n
    // has been seen high after the release.
    logic cs_seen_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cs_seen_high <= 1'b0;
        end else if (cs_n_sync) begin
            cs_seen_high <= 1'b1;
        end
    end

    assign frame_active = cs_sync && cs_seen_high;
    assign sck_rise = frame_active && sck_sync && !sck_prev;
    assign sck_fall = frame_active && !sck_sync && sck_prev;

    // Bit counter and receive shift register
    logic [4:0]  bit_count;
    logic [14:0] receive_shift;
    logic        command_done;
    logic        data_done;

    assign command_done = sck_rise && (bit_count == 5'd7);
    assign data_done = sck_rise && (bit_count == 5'd23);

    // Bits past the 24th are ignored until cs_n rises, so the counter stops at 24.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count <= '0;
        end else if (!frame_active) begin
            bit_count <= '0;
        end else if (sck_rise && (bit_count != 5'd24)) begin
            bit_count <= bit_count + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_shift <= '0;
        end else if (sck_rise) begin
            receive_shift <= {receive_shift[13:0], mosi_sync};
        end
    end

    // Command register
    logic read_command;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_address <= '0;
            read_command <= 1'b0;
        end else if (command_done) begin
            reg_address <= {receive_shift[5:0], mosi_sync};
            read_command <= receive_shift[6];
        end
    end

    // Register file requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_read <= 1'b0;
        end else begin
            reg_read <= command_done && receive_shift[6];
        end
    end

    // The write strobe is left combinational so that the register changes no later than three
    // link cycles after the 24th rising sck edge at the pin.
    assign reg_write = data_done && !read_command;
    assign reg_write_data = {receive_shift[14:0], mosi_sync};

    // Transmit shift register
    logic [15:0] transmit_shift;
    logic        load_transmit;

    assign load_transmit = sck_fall && (bit_count == 5'd8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transmit_shift <= '0;
        end else if (!frame_active) begin
            transmit_shift <= '0;
        end else if (load_transmit) begin
            transmit_shift <= read_command ? reg_read_data : 16'h0000;
        end else if (sck_fall && (bit_count > 5'd8)) begin
            transmit_shift <= {transmit_shift[14:0], 1'b0};
        end
    end

    assign spi_miso = transmit_shift[15];

    // Pad enable
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_miso_enable <= 1'b0;
        end else begin
            spi_miso_enable <= frame_active;
        end
    end

endmodule
