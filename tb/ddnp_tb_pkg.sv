// Testbench stimulus package

package ddnp_tb_pkg;

  // Opcodes
  localparam logic [3:0] OP_TARGET     = 4'd1;
  localparam logic [3:0] OP_STEPS      = 4'd2;
  localparam logic [3:0] OP_PARAM_TAPS = 4'd3;
  localparam logic [3:0] OP_PARAM_BIAS = 4'd4;
  localparam logic [3:0] OP_PARAM_VAR  = 4'd5;
  localparam logic [3:0] OP_PARAM_READ = 4'd6;
  localparam logic [3:0] OP_ARM        = 4'd7;
  localparam logic [3:0] OP_DISARM     = 4'd8;
  localparam logic [3:0] OP_WRITEBACK  = 4'd9;
  localparam logic [3:0] OP_RETRY      = 4'd10;
  localparam logic [3:0] OP_STATUS     = 4'd11;
  localparam logic [3:0] OP_ECC_DIAG   = 4'd12;
  localparam logic [3:0] OP_ABORT      = 4'd13;

  // Status codes
  localparam logic [3:0] ST_OK        = 4'd0;
  localparam logic [3:0] ST_UNKNOWN   = 4'd1;
  localparam logic [3:0] ST_RANGE     = 4'd3;
  localparam logic [3:0] ST_BUSY      = 4'd4;
  localparam logic [3:0] ST_LENGTH    = 4'd5;
  localparam logic [3:0] ST_DECISIONS = 4'd6;
  localparam logic [3:0] ST_ABORTED   = 4'd7;

  typedef enum int {
    NOISE_GAUSS,
    NOISE_PLUS_MINUS,
    NOISE_UNIFORM
  } noise_kind_t;

  // Command words
  function automatic logic [31:0] cmd_target(int g0, int g1, int metric_shift, int rel_shift);
    logic [31:0] word;
    word = {OP_TARGET, 28'd0};
    word[7:0] = 8'(g0);
    word[15:8] = 8'(g1);
    word[18:16] = 3'(metric_shift);
    word[21:19] = 3'(rel_shift);
    return word;
  endfunction

  function automatic logic [31:0] cmd_steps(int k_p, int k_b, int k_v);
    logic [31:0] word;
    word = {OP_STEPS, 28'd0};
    word[4:0] = 5'(k_p);
    word[9:5] = 5'(k_b);
    word[14:10] = 5'(k_v);
    return word;
  endfunction

  function automatic logic [31:0] cmd_param_taps(int index, int p1, int p2);
    logic [31:0] word;
    word = {OP_PARAM_TAPS, 28'd0};
    word[4:0] = 5'(index);
    word[14:5] = 10'(p1);
    word[24:15] = 10'(p2);
    return word;
  endfunction

  function automatic logic [31:0] cmd_param_bias(int index, int bias);
    logic [31:0] word;
    word = {OP_PARAM_BIAS, 28'd0};
    word[4:0] = 5'(index);
    word[14:5] = 10'(bias);
    return word;
  endfunction

  function automatic logic [31:0] cmd_param_var(int index, int variance);
    logic [31:0] word;
    word = {OP_PARAM_VAR, 28'd0};
    word[4:0] = 5'(index);
    word[20:5] = 16'(variance);
    return word;
  endfunction

  function automatic logic [31:0] cmd_param_read(int index, int part);
    logic [31:0] word;
    word = {OP_PARAM_READ, 28'd0};
    word[4:0] = 5'(index);
    word[6:5] = 2'(part);
    return word;
  endfunction

  function automatic logic [31:0] cmd_arm();
    return {OP_ARM, 28'd0};
  endfunction

  function automatic logic [31:0] cmd_disarm();
    return {OP_DISARM, 28'd0};
  endfunction

  function automatic logic [31:0] cmd_writeback(int count);
    logic [31:0] word;
    word = {OP_WRITEBACK, 28'd0};
    word[10:0] = 11'(count);
    return word;
  endfunction

  function automatic logic [31:0] cmd_retry(int n, int start_set, int result_set);
    logic [31:0] word;
    word = {OP_RETRY, 28'd0};
    word[15:0] = 16'(n);
    word[17:16] = 2'(start_set);
    word[19:18] = 2'(result_set);
    return word;
  endfunction

  function automatic logic [31:0] cmd_status(int register_index);
    logic [31:0] word;
    word = {OP_STATUS, 28'd0};
    word[2:0] = 3'(register_index);
    return word;
  endfunction

  function automatic logic [31:0] cmd_ecc_diag(int sample_mask, int decision_mask);
    logic [31:0] word;
    word = {OP_ECC_DIAG, 28'd0};
    word[6:0] = 7'(sample_mask);
    word[13:7] = 7'(decision_mask);
    return word;
  endfunction

  function automatic logic [31:0] cmd_abort();
    return {OP_ABORT, 28'd0};
  endfunction

  function automatic int sat8(int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int draw_noise(noise_kind_t kind, int spread);
    int sum;
    case (kind)
      NOISE_PLUS_MINUS: return ($urandom_range(1) == 1) ? spread : -spread;
      NOISE_UNIFORM: return int'($urandom_range(2 * spread)) - spread;
      default: begin
        // Sum three uniform draws, so the spread is the standard deviation
        sum = 0;
        for (int i = 0; i < 3; i++) sum += int'($urandom_range(2 * spread)) - spread;
        return sum;
      end
    endcase
  endfunction

  // Draw decisions and samples for a sector of the given word count
  function automatic void make_sector(int words, int g0, int g1, noise_kind_t kind, int spread,
                                      output bit bits[], output logic [31:0] data[]);
    int symbol;
    int previous;
    int sample;
    bits = new[4 * words];
    data = new[words];
    previous = -1;
    for (int i = 0; i < 4 * words; i++) begin
      bits[i] = 1'($urandom_range(1));
      symbol = bits[i] ? 1 : -1;
      sample = sat8(g0 * symbol + g1 * previous + draw_noise(kind, spread));
      data[i / 4][8 * (i % 4) +: 8] = 8'(sample);
      previous = symbol;
    end
  endfunction

  // Pack the first n decisions into words, with a few bits inverted
  function automatic void pack_decisions(bit bits[], int n, int flips, output logic [31:0] data[]);
    int count;
    int position;
    count = (n + 31) / 32;
    data = new[count];
    for (int i = 0; i < count * 32; i++) begin
      data[i / 32][i % 32] = (i < bits.size()) ? bits[i] : 1'b0;
    end
    for (int i = 0; i < flips; i++) begin
      position = int'($urandom_range(n - 1));
      data[position / 32][position % 32] = ~data[position / 32][position % 32];
    end
  endfunction

endpackage
