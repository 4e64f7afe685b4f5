package transform_pkg;

  // engine operations, one issued per cycle
  typedef enum logic [3:0] {
    OP_NONE = 4'd0,
    OP_TWIDDLE_REAL = 4'd1,
    OP_TWIDDLE_IMAG = 4'd2,
    OP_SUM = 4'd3,
    OP_BASE = 4'd4,
    OP_ADD_P = 4'd5,
    OP_SUB_P = 4'd6,
    OP_ROTATE_M1 = 4'd7,
    OP_ROTATE_M2 = 4'd8,
    OP_ROTATE_M3 = 4'd9
  } operation_t;

  // a result leaves the engine this many cycles after the operation that completes it
  localparam int ENGINE_LATENCY = 5;

  // twiddle table entry of exponent n2 k1 (forward) or n1 k2 (inverse)
  function automatic logic [2:0] twiddle_entry(input logic [3:0] exponent);
    case (exponent)
      4'd1: return 3'd0;
      4'd2: return 3'd1;
      4'd3: return 3'd2;
      4'd4: return 3'd3;
      4'd6: return 3'd4;
      4'd8: return 3'd5;
      4'd9: return 3'd6;
      default: return 3'd7;
    endcase
  endfunction

  // radix-4 rounding; only the top end can overflow, and 4 x 32767 + 2 needs the nineteenth bit
  function automatic logic [15:0] round_quarter(input logic signed [18:0] value);
    logic signed [18:0] scaled;
    scaled = (value + 19'sd2) >>> 2;
    if (scaled > 19'sd32767) begin
      return 16'h7fff;
    end
    return scaled[15:0];
  endfunction

endpackage
