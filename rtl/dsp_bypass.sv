// ============================================================================
// dsp_bypass.sv : operand select from results in flight
// ============================================================================

module dsp_bypass #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = 5,
  parameter int SOURCES    = 8
) (
  input  logic [INDEX_BITS-1:0]               index,
  input  logic [WIDTH-1:0]                    file_value,
  input  logic [SOURCES-1:0]                  source_valid,
  input  logic [SOURCES-1:0][INDEX_BITS-1:0]  source_index,
  input  logic [SOURCES-1:0][WIDTH-1:0]       source_value,
  output logic [WIDTH-1:0]                    value
);

  // Source 0 is the youngest result and wins
  always_comb begin
    value = file_value;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (source_valid[source] && (source_index[source] == index)) begin
        value = source_value[source];
      end
    end
  end

endmodule
