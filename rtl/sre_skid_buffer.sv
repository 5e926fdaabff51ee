// ----------------------------------------------------------------
// sre_skid_buffer.sv    Output port register with one-word skid
// ----------------------------------------------------------------

module sre_skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             load;

    assign in_ready = !skid_valid;

    // The ready pin reaches only this hold enable and the skid valid bit.
    assign load = out_ready | !out_valid;

    // ------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (load) begin
            out_valid <= skid_valid | in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            out_data <= skid_valid ? skid_data : in_data;
        end
    end

    // ------------------------------------------------------------
    // Skid register
    // ------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            skid_valid <= !load;
        end else begin
            skid_valid <= in_valid & !load;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_data <= in_data;
        end
    end

endmodule
