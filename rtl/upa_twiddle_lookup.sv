module upa_twiddle_lookup
  import upa_pkg::*;
(
  input  logic [10:0]              exponent,
  output logic signed [FFT_WIDTH:0] cosine,
  output logic signed [FFT_WIDTH:0] sine
);

  logic       upper_octant;
  logic [9:0] mirrored;
  logic [8:0] index;
  logic signed [FFT_WIDTH:0] table_cosine;
  logic signed [FFT_WIDTH:0] table_sine;
  logic signed [FFT_WIDTH:0] quadrant_cosine;
  logic signed [FFT_WIDTH:0] quadrant_sine;

  // fold onto the first octant, 0 to 256
  assign mirrored = 10'd512 - {1'b0, exponent[8:0]};

  always_comb begin
    if (exponent[9] == 1'b0) begin
      upper_octant = (exponent[8:0] > 9'd256);
    end else begin
      upper_octant = exponent[8];
    end
  end

  assign index = upper_octant ? mirrored[8:0] : exponent[8:0];

  upa_twiddle_table u_table (
    .index  (index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // quadrant symmetry
  always_comb begin
    case ({exponent[9], upper_octant})
      2'b00: begin
        quadrant_cosine = table_cosine;
        quadrant_sine = table_sine;
      end
      2'b01: begin
        quadrant_cosine = table_sine;
        quadrant_sine = table_cosine;
      end
      2'b10: begin
        quadrant_cosine = -table_sine;
        quadrant_sine = table_cosine;
      end
      default: begin
        quadrant_cosine = -table_cosine;
        quadrant_sine = table_sine;
      end
    endcase
  end

  // second half turn
  assign cosine = exponent[10] ? -quadrant_cosine : quadrant_cosine;
  assign sine = exponent[10] ? -quadrant_sine : quadrant_sine;

endmodule
