// Genlock loop

module genlock #(
    parameter int KP_SHIFT = 7,
    parameter int KI_SHIFT = 7,
    parameter int LOCK_UPDATES = 4096,
    parameter int LOCK_ENTER = 24,
    parameter int LOCK_LEAVE = 30
) (
    input  logic        clk_pixel,
    input  logic        power_on_reset,
    input  logic        pull_enable,
    input  logic signed [13:0] phase_error,
    input  logic        link_qualified,
    input  logic        link_rate,
    input  logic        link_rate_valid,

    output logic        vcxo_steer,
    output logic        rate_select,
    output logic        phase_locked,
    output logic        holdover,
    output logic [15:0] steering,
    output logic [15:0] clock_phase
);

    // Update the loop every fourth pixel clock
    logic [1:0] update_count;
    logic       update;

    assign update = update_count == 2'd3;

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset) update_count <= '0;
        else                update_count <= update_count + 2'd1;
    end

    // Start the filter at the first update of a pull-in
    logic started;

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset)   started <= 1'b0;
        else if (!pull_enable) started <= 1'b0;
        else if (update)      started <= 1'b1;
    end

    logic [13:0] error_magnitude;

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset) error_magnitude <= '0;
        else                error_magnitude <= phase_error < 0 ? 14'(-phase_error) : 14'(phase_error);
    end

    // Report the error in taps, sign-extended
    assign clock_phase = 16'(phase_error);

    // Filter the error, holding the integral on holdover. Clamp the integral
    // where its own term alone drives the steering word to 0 or 65,535, so that
    // a link beyond the pull winds nothing up and the integral leaves the limit
    // in the first update after the error changes sign.
    localparam int INTEGRAL_WIDTH = 18 + KI_SHIFT;
    localparam logic signed [INTEGRAL_WIDTH-1:0] INTEGRAL_HIGH = INTEGRAL_WIDTH'(32768) <<< KI_SHIFT;
    localparam logic signed [INTEGRAL_WIDTH-1:0] INTEGRAL_LOW  = -(INTEGRAL_WIDTH'(32767) <<< KI_SHIFT);

    logic signed [INTEGRAL_WIDTH-1:0] integral, integral_next;
    logic signed [23:0] proportional, control;

    assign integral_next = integral + INTEGRAL_WIDTH'(phase_error);

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset) begin
            integral <= '0;
        end else if (pull_enable && started && update) begin
            if (integral_next > INTEGRAL_HIGH)     integral <= INTEGRAL_HIGH;
            else if (integral_next < INTEGRAL_LOW) integral <= INTEGRAL_LOW;
            else                                   integral <= integral_next;
        end
    end

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset) begin
            proportional <= '0;
            control <= 24'sd32768;
        end else begin
            proportional <= pull_enable && started ? 24'(phase_error) <<< KP_SHIFT : '0;
            control <= 24'sd32768 - 24'(integral >>> KI_SHIFT) - proportional;
        end
    end

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset)             steering <= 16'd32768;
        else if (control[23])           steering <= 16'd0;
        else if (control[22:16] != '0)  steering <= 16'd65535;
        else                            steering <= control[15:0];
    end

    // Modulate the steering word for the RC filter
    logic [15:0] modulator;

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset) begin
            modulator <= '0;
            vcxo_steer <= 1'b0;
        end else begin
            {vcxo_steer, modulator} <= {1'b0, modulator} + {1'b0, steering};
        end
    end

    // Declare phase lock after a quiet spell
    logic [12:0] quiet_updates;

    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset) begin
            quiet_updates <= '0;
            phase_locked <= 1'b0;
        end else if (!pull_enable || !started) begin
            quiet_updates <= '0;
            phase_locked <= 1'b0;
        end else if (update) begin
            if (error_magnitude > 14'(LOCK_ENTER)) quiet_updates <= '0;
            else if (quiet_updates != 13'(LOCK_UPDATES)) quiet_updates <= quiet_updates + 13'd1;
            if (quiet_updates == 13'(LOCK_UPDATES)) phase_locked <= 1'b1;
            if (error_magnitude >= 14'(LOCK_LEAVE)) phase_locked <= 1'b0;
        end
    end

    // Follow the measured link rate
    always_ff @(posedge clk_pixel or posedge power_on_reset) begin
        if (power_on_reset)                                 rate_select <= 1'b1;
        else if (link_qualified && link_rate_valid)         rate_select <= link_rate;
    end

    assign holdover = !pull_enable;

endmodule
