// LMS tap adaptation engine

module gdc_lms #(
  parameter int N_TAPS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Lane control
  input  logic                  start,
  input  logic                  lane_zero,
  output logic                  stream_ready,
  output logic                  derotate_done,
  input  logic                  update_start,
  input  logic                  update_enable,
  output logic                  done,

  // Lane inputs
  input  logic [9:0]            bias_angle,
  input  logic [32:0]           peak_magnitude,
  input  logic [4:0]            mu,

  // History stream
  input  logic                  word_valid,
  input  logic [4:0]            word_index,
  input  logic [31:0]           word_data,

  // Tap loading
  input  logic                  taps_load,
  input  logic [N_TAPS*16-1:0]  taps_in,
  input  logic                  word_load,
  input  logic [1:0]            word_load_index,
  input  logic [31:0]           word_load_data,
  output logic [N_TAPS*16-1:0]  taps,

  // Shared multiplier
  output logic                  mul_valid,
  output logic [32:0]           mul_a,
  output logic [17:0]           mul_b,
  output logic [5:0]            mul_tag,
  input  logic                  product_valid,
  input  logic [5:0]            product_tag,
  input  logic [45:0]           product
);

  localparam int CENTER = N_TAPS / 2;
  localparam int TAP_BITS = $clog2(N_TAPS);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LOOKUP_DIRECT,
    STATE_LOOKUP_MIRROR,
    STATE_SELECT,
    STATE_DEROTATE,
    STATE_WAIT_UPDATE,
    STATE_FILTER,
    STATE_GRADIENT,
    STATE_GRADIENT_DRAIN,
    STATE_DONE
  } state_t;

  state_t state_q;

  // T[i] = round(2047 * sin(2*pi*(i + 0.5)/1024))
  function automatic logic [10:0] sine_table(input logic [7:0] index);
    case (index)
      8'd0  : sine_table = 11'd6;
      8'd1  : sine_table = 11'd19;
      8'd2  : sine_table = 11'd31;
      8'd3  : sine_table = 11'd44;
      8'd4  : sine_table = 11'd57;
      8'd5  : sine_table = 11'd69;
      8'd6  : sine_table = 11'd82;
      8'd7  : sine_table = 11'd94;
      8'd8  : sine_table = 11'd107;
      8'd9  : sine_table = 11'd119;
      8'd10 : sine_table = 11'd132;
      8'd11 : sine_table = 11'd144;
      8'd12 : sine_table = 11'd157;
      8'd13 : sine_table = 11'd169;
      8'd14 : sine_table = 11'd182;
      8'd15 : sine_table = 11'd194;
      8'd16 : sine_table = 11'd207;
      8'd17 : sine_table = 11'd219;
      8'd18 : sine_table = 11'd232;
      8'd19 : sine_table = 11'd244;
      8'd20 : sine_table = 11'd257;
      8'd21 : sine_table = 11'd269;
      8'd22 : sine_table = 11'd282;
      8'd23 : sine_table = 11'd294;
      8'd24 : sine_table = 11'd307;
      8'd25 : sine_table = 11'd319;
      8'd26 : sine_table = 11'd331;
      8'd27 : sine_table = 11'd344;
      8'd28 : sine_table = 11'd356;
      8'd29 : sine_table = 11'd369;
      8'd30 : sine_table = 11'd381;
      8'd31 : sine_table = 11'd393;
      8'd32 : sine_table = 11'd406;
      8'd33 : sine_table = 11'd418;
      8'd34 : sine_table = 11'd430;
      8'd35 : sine_table = 11'd442;
      8'd36 : sine_table = 11'd455;
      8'd37 : sine_table = 11'd467;
      8'd38 : sine_table = 11'd479;
      8'd39 : sine_table = 11'd491;
      8'd40 : sine_table = 11'd503;
      8'd41 : sine_table = 11'd516;
      8'd42 : sine_table = 11'd528;
      8'd43 : sine_table = 11'd540;
      8'd44 : sine_table = 11'd552;
      8'd45 : sine_table = 11'd564;
      8'd46 : sine_table = 11'd576;
      8'd47 : sine_table = 11'd588;
      8'd48 : sine_table = 11'd600;
      8'd49 : sine_table = 11'd612;
      8'd50 : sine_table = 11'd624;
      8'd51 : sine_table = 11'd636;
      8'd52 : sine_table = 11'd648;
      8'd53 : sine_table = 11'd660;
      8'd54 : sine_table = 11'd672;
      8'd55 : sine_table = 11'd684;
      8'd56 : sine_table = 11'd696;
      8'd57 : sine_table = 11'd707;
      8'd58 : sine_table = 11'd719;
      8'd59 : sine_table = 11'd731;
      8'd60 : sine_table = 11'd743;
      8'd61 : sine_table = 11'd754;
      8'd62 : sine_table = 11'd766;
      8'd63 : sine_table = 11'd778;
      8'd64 : sine_table = 11'd789;
      8'd65 : sine_table = 11'd801;
      8'd66 : sine_table = 11'd812;
      8'd67 : sine_table = 11'd824;
      8'd68 : sine_table = 11'd835;
      8'd69 : sine_table = 11'd847;
      8'd70 : sine_table = 11'd858;
      8'd71 : sine_table = 11'd870;
      8'd72 : sine_table = 11'd881;
      8'd73 : sine_table = 11'd892;
      8'd74 : sine_table = 11'd903;
      8'd75 : sine_table = 11'd915;
      8'd76 : sine_table = 11'd926;
      8'd77 : sine_table = 11'd937;
      8'd78 : sine_table = 11'd948;
      8'd79 : sine_table = 11'd959;
      8'd80 : sine_table = 11'd970;
      8'd81 : sine_table = 11'd982;
      8'd82 : sine_table = 11'd993;
      8'd83 : sine_table = 11'd1003;
      8'd84 : sine_table = 11'd1014;
      8'd85 : sine_table = 11'd1025;
      8'd86 : sine_table = 11'd1036;
      8'd87 : sine_table = 11'd1047;
      8'd88 : sine_table = 11'd1058;
      8'd89 : sine_table = 11'd1068;
      8'd90 : sine_table = 11'd1079;
      8'd91 : sine_table = 11'd1090;
      8'd92 : sine_table = 11'd1100;
      8'd93 : sine_table = 11'd1111;
      8'd94 : sine_table = 11'd1122;
      8'd95 : sine_table = 11'd1132;
      8'd96 : sine_table = 11'd1142;
      8'd97 : sine_table = 11'd1153;
      8'd98 : sine_table = 11'd1163;
      8'd99 : sine_table = 11'd1174;
      8'd100: sine_table = 11'd1184;
      8'd101: sine_table = 11'd1194;
      8'd102: sine_table = 11'd1204;
      8'd103: sine_table = 11'd1214;
      8'd104: sine_table = 11'd1224;
      8'd105: sine_table = 11'd1234;
      8'd106: sine_table = 11'd1244;
      8'd107: sine_table = 11'd1254;
      8'd108: sine_table = 11'd1264;
      8'd109: sine_table = 11'd1274;
      8'd110: sine_table = 11'd1284;
      8'd111: sine_table = 11'd1294;
      8'd112: sine_table = 11'd1303;
      8'd113: sine_table = 11'd1313;
      8'd114: sine_table = 11'd1323;
      8'd115: sine_table = 11'd1332;
      8'd116: sine_table = 11'd1342;
      8'd117: sine_table = 11'd1351;
      8'd118: sine_table = 11'd1361;
      8'd119: sine_table = 11'd1370;
      8'd120: sine_table = 11'd1379;
      8'd121: sine_table = 11'd1389;
      8'd122: sine_table = 11'd1398;
      8'd123: sine_table = 11'd1407;
      8'd124: sine_table = 11'd1416;
      8'd125: sine_table = 11'd1425;
      8'd126: sine_table = 11'd1434;
      8'd127: sine_table = 11'd1443;
      8'd128: sine_table = 11'd1452;
      8'd129: sine_table = 11'd1461;
      8'd130: sine_table = 11'd1469;
      8'd131: sine_table = 11'd1478;
      8'd132: sine_table = 11'd1487;
      8'd133: sine_table = 11'd1495;
      8'd134: sine_table = 11'd1504;
      8'd135: sine_table = 11'd1513;
      8'd136: sine_table = 11'd1521;
      8'd137: sine_table = 11'd1529;
      8'd138: sine_table = 11'd1538;
      8'd139: sine_table = 11'd1546;
      8'd140: sine_table = 11'd1554;
      8'd141: sine_table = 11'd1562;
      8'd142: sine_table = 11'd1570;
      8'd143: sine_table = 11'd1578;
      8'd144: sine_table = 11'd1586;
      8'd145: sine_table = 11'd1594;
      8'd146: sine_table = 11'd1602;
      8'd147: sine_table = 11'd1610;
      8'd148: sine_table = 11'd1618;
      8'd149: sine_table = 11'd1625;
      8'd150: sine_table = 11'd1633;
      8'd151: sine_table = 11'd1640;
      8'd152: sine_table = 11'd1648;
      8'd153: sine_table = 11'd1655;
      8'd154: sine_table = 11'd1663;
      8'd155: sine_table = 11'd1670;
      8'd156: sine_table = 11'd1677;
      8'd157: sine_table = 11'd1684;
      8'd158: sine_table = 11'd1691;
      8'd159: sine_table = 11'd1699;
      8'd160: sine_table = 11'd1705;
      8'd161: sine_table = 11'd1712;
      8'd162: sine_table = 11'd1719;
      8'd163: sine_table = 11'd1726;
      8'd164: sine_table = 11'd1733;
      8'd165: sine_table = 11'd1739;
      8'd166: sine_table = 11'd1746;
      8'd167: sine_table = 11'd1753;
      8'd168: sine_table = 11'd1759;
      8'd169: sine_table = 11'd1765;
      8'd170: sine_table = 11'd1772;
      8'd171: sine_table = 11'd1778;
      8'd172: sine_table = 11'd1784;
      8'd173: sine_table = 11'd1790;
      8'd174: sine_table = 11'd1796;
      8'd175: sine_table = 11'd1802;
      8'd176: sine_table = 11'd1808;
      8'd177: sine_table = 11'd1814;
      8'd178: sine_table = 11'd1820;
      8'd179: sine_table = 11'd1826;
      8'd180: sine_table = 11'd1831;
      8'd181: sine_table = 11'd1837;
      8'd182: sine_table = 11'd1842;
      8'd183: sine_table = 11'd1848;
      8'd184: sine_table = 11'd1853;
      8'd185: sine_table = 11'd1858;
      8'd186: sine_table = 11'd1864;
      8'd187: sine_table = 11'd1869;
      8'd188: sine_table = 11'd1874;
      8'd189: sine_table = 11'd1879;
      8'd190: sine_table = 11'd1884;
      8'd191: sine_table = 11'd1889;
      8'd192: sine_table = 11'd1894;
      8'd193: sine_table = 11'd1898;
      8'd194: sine_table = 11'd1903;
      8'd195: sine_table = 11'd1908;
      8'd196: sine_table = 11'd1912;
      8'd197: sine_table = 11'd1917;
      8'd198: sine_table = 11'd1921;
      8'd199: sine_table = 11'd1925;
      8'd200: sine_table = 11'd1929;
      8'd201: sine_table = 11'd1934;
      8'd202: sine_table = 11'd1938;
      8'd203: sine_table = 11'd1942;
      8'd204: sine_table = 11'd1946;
      8'd205: sine_table = 11'd1950;
      8'd206: sine_table = 11'd1953;
      8'd207: sine_table = 11'd1957;
      8'd208: sine_table = 11'd1961;
      8'd209: sine_table = 11'd1964;
      8'd210: sine_table = 11'd1968;
      8'd211: sine_table = 11'd1971;
      8'd212: sine_table = 11'd1975;
      8'd213: sine_table = 11'd1978;
      8'd214: sine_table = 11'd1981;
      8'd215: sine_table = 11'd1984;
      8'd216: sine_table = 11'd1987;
      8'd217: sine_table = 11'd1990;
      8'd218: sine_table = 11'd1993;
      8'd219: sine_table = 11'd1996;
      8'd220: sine_table = 11'd1999;
      8'd221: sine_table = 11'd2001;
      8'd222: sine_table = 11'd2004;
      8'd223: sine_table = 11'd2006;
      8'd224: sine_table = 11'd2009;
      8'd225: sine_table = 11'd2011;
      8'd226: sine_table = 11'd2014;
      8'd227: sine_table = 11'd2016;
      8'd228: sine_table = 11'd2018;
      8'd229: sine_table = 11'd2020;
      8'd230: sine_table = 11'd2022;
      8'd231: sine_table = 11'd2024;
      8'd232: sine_table = 11'd2026;
      8'd233: sine_table = 11'd2028;
      8'd234: sine_table = 11'd2029;
      8'd235: sine_table = 11'd2031;
      8'd236: sine_table = 11'd2032;
      8'd237: sine_table = 11'd2034;
      8'd238: sine_table = 11'd2035;
      8'd239: sine_table = 11'd2037;
      8'd240: sine_table = 11'd2038;
      8'd241: sine_table = 11'd2039;
      8'd242: sine_table = 11'd2040;
      8'd243: sine_table = 11'd2041;
      8'd244: sine_table = 11'd2042;
      8'd245: sine_table = 11'd2043;
      8'd246: sine_table = 11'd2044;
      8'd247: sine_table = 11'd2044;
      8'd248: sine_table = 11'd2045;
      8'd249: sine_table = 11'd2045;
      8'd250: sine_table = 11'd2046;
      8'd251: sine_table = 11'd2046;
      8'd252: sine_table = 11'd2047;
      8'd253: sine_table = 11'd2047;
      8'd254: sine_table = 11'd2047;
      8'd255: sine_table = 11'd2047;
      default: sine_table = 11'd0;
    endcase
  endfunction

  // Sine and cosine of the lane bias
  logic [10:0]        table_direct_q;
  logic [10:0]        table_mirror_q;
  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;
  logic [7:0]         table_index;
  logic signed [11:0] direct;
  logic signed [11:0] mirror;

  assign table_index = (state_q == STATE_LOOKUP_MIRROR) ? ~bias_angle[7:0] : bias_angle[7:0];
  assign direct      = $signed({1'b0, table_direct_q});
  assign mirror      = $signed({1'b0, table_mirror_q});

  always_ff @(posedge clk) begin
    if (state_q == STATE_LOOKUP_DIRECT) begin
      table_direct_q <= sine_table(table_index);
    end
    if (state_q == STATE_LOOKUP_MIRROR) begin
      table_mirror_q <= sine_table(table_index);
    end
    if (state_q == STATE_SELECT) begin
      case (bias_angle[9:8])
        2'd0: begin
          sine_q   <= direct;
          cosine_q <= mirror;
        end
        2'd1: begin
          sine_q   <= mirror;
          cosine_q <= -direct;
        end
        2'd2: begin
          sine_q   <= -direct;
          cosine_q <= -mirror;
        end
        default: begin
          sine_q   <= -mirror;
          cosine_q <= direct;
        end
      endcase
    end
  end

  // Normalisation shift, 11 + max(0, bitlen(pk) - 11), from lane 0's peak
  // Every lane of a pass uses the reference lane's shift, so lanes of equal
  // strength get equal scale whatever their line phase.
  logic [5:0] shift_q;
  logic [5:0] bit_length;

  always_comb begin
    bit_length = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (peak_magnitude[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == STATE_SELECT && lane_zero) begin
      shift_q <= (bit_length > 6'd11) ? bit_length : 6'd11;
    end
  end

  // Response, reference response, error and taps
  logic signed [11:0] response_q [16];
  logic signed [11:0] reference_q [16];
  logic signed [16:0] error_q [16];
  logic signed [15:0] tap_q [N_TAPS];

  for (genvar k = 0; k < N_TAPS; k++) begin : g_taps_out
    assign taps[16*k +: 16] = tap_q[k];
  end

  // Loop counters
  logic [3:0] lag_q;
  logic [3:0] tap_index_q;
  logic [3:0] difference;
  logic       filter_last;
  logic       gradient_last;

  assign difference    = lag_q - tap_index_q;
  assign filter_last   = (tap_index_q == 4'(N_TAPS - 1)) || (tap_index_q == lag_q);
  assign gradient_last = (lag_q == 4'd15);

  // Multiplier requests
  always_comb begin
    mul_valid = 1'b0;
    mul_a     = 33'd0;
    mul_b     = 18'd0;
    mul_tag   = 6'd0;
    case (state_q)
      STATE_DEROTATE: begin
        mul_valid = word_valid;
        mul_a     = 33'($signed(word_data));
        mul_b     = word_index[0] ? 18'(sine_q) : 18'(cosine_q);
        mul_tag   = {~word_index[0], word_index[0], word_index[4:1]};
      end
      STATE_FILTER: begin
        mul_valid = 1'b1;
        mul_a     = 33'(tap_q[tap_index_q[TAP_BITS-1:0]]);
        mul_b     = 18'(response_q[difference]);
        mul_tag   = {tap_index_q == 4'd0, filter_last, lag_q};
      end
      STATE_GRADIENT: begin
        mul_valid = 1'b1;
        mul_a     = 33'(error_q[lag_q]);
        mul_b     = 18'(response_q[difference]);
        mul_tag   = {lag_q == tap_index_q, gradient_last, tap_index_q};
      end
      default: begin
      end
    endcase
  end

  // Product accumulation
  logic signed [45:0] accumulator_q;
  logic signed [45:0] accumulator_next;
  logic               sum_valid_q;
  logic [3:0]         sum_index_q;

  assign accumulator_next = (product_tag[5] ? 46'sd0 : accumulator_q) + $signed(product);

  // Target of the sum in flight, looked up a cycle ahead
  logic [3:0]         product_reference_index;
  logic signed [16:0] target_q;

  assign product_reference_index = product_tag[3:0] - 4'(CENTER);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator_q <= accumulator_next;
      sum_index_q   <= product_tag[3:0];
      target_q      <= (product_tag[3:0] >= 4'(CENTER)) ? 17'(reference_q[product_reference_index]) : 17'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid && product_tag[4] && state_q != STATE_IDLE;
    end
  end

  // Response: sat12(acc >>> (11 + sh))
  logic signed [45:0] response_shifted;
  logic signed [11:0] response_value;

  assign response_shifted = accumulator_q >>> shift_q;

  always_comb begin
    if (response_shifted > 46'sd2047) begin
      response_value = 12'sd2047;
    end else if (response_shifted < -46'sd2048) begin
      response_value = -12'sd2048;
    end else begin
      response_value = response_shifted[11:0];
    end
  end

  // Error: t[l] - (y >>> 14)
  logic signed [16:0] filter_output;

  assign filter_output = 17'(accumulator_q >>> 14);

  // Gradient step g >>> MU, then sat16(h + step)
  logic signed [33:0] step_q;
  logic               step_valid_q;
  logic [3:0]         step_index_q;
  logic signed [33:0] tap_sum;
  logic signed [15:0] tap_new;

  assign tap_sum = 34'(tap_q[step_index_q[TAP_BITS-1:0]]) + step_q;

  always_comb begin
    if (tap_sum > 34'sd32767) begin
      tap_new = 16'sh7FFF;
    end else if (tap_sum < -34'sd32768) begin
      tap_new = 16'sh8000;
    end else begin
      tap_new = tap_sum[15:0];
    end
  end

  logic in_derotate;
  logic in_filter;
  logic in_gradient;
  logic phase_filter_q;

  // Filter sums still in flight after the gradient loop starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_filter_q <= 1'b0;
    end else if (state_q == STATE_FILTER) begin
      phase_filter_q <= 1'b1;
    end else if (sum_valid_q && sum_index_q == 4'd15) begin
      phase_filter_q <= 1'b0;
    end
  end

  assign in_derotate = (state_q == STATE_DEROTATE);
  assign in_filter   = (state_q == STATE_FILTER) || (phase_filter_q && state_q == STATE_GRADIENT);
  assign in_gradient = ((state_q == STATE_GRADIENT) && !phase_filter_q) || (state_q == STATE_GRADIENT_DRAIN);

  // Response registered before its write, away from the shifter
  logic signed [11:0] response_value_q;
  logic [3:0]         response_index_q;
  logic               response_valid_q;

  always_ff @(posedge clk) begin
    response_value_q <= response_value;
    response_index_q <= sum_index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= sum_valid_q && in_derotate;
    end
  end

  // Store the responses in reverse lag order, r[l] at index 15 - l. The
  // loops read index i - k, which is then r[l + k], the direction of the
  // correlator's lag axis, and sum i then holds lag 15 - i.
  always_ff @(posedge clk) begin
    if (response_valid_q) begin
      response_q[~response_index_q] <= response_value_q;
      if (lane_zero) begin
        reference_q[~response_index_q] <= response_value_q;
      end
    end
    if (sum_valid_q && in_filter) begin
      error_q[sum_index_q] <= target_q - filter_output;
    end
    if (sum_valid_q && in_gradient) begin
      step_q       <= 34'(accumulator_q >>> mu);
      step_index_q <= sum_index_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= sum_valid_q && in_gradient;
    end
  end

  // Tap registers
  always_ff @(posedge clk) begin
    if (taps_load) begin
      for (int k = 0; k < N_TAPS; k++) begin
        tap_q[k] <= taps_in[16*k +: 16];
      end
    end
    if (word_load) begin
      for (int k = 0; k < N_TAPS; k++) begin
        if (k / 2 == int'(word_load_index)) begin
          tap_q[k] <= (k % 2 == 0) ? word_load_data[15:0] : word_load_data[31:16];
        end
      end
    end
    if (step_valid_q) begin
      tap_q[step_index_q[TAP_BITS-1:0]] <= tap_new;
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= STATE_IDLE;
      lag_q         <= 4'd0;
      tap_index_q   <= 4'd0;
      derotate_done <= 1'b0;
      done          <= 1'b0;
    end else begin
      derotate_done <= 1'b0;
      done          <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_LOOKUP_DIRECT;
          end
        end
        STATE_LOOKUP_DIRECT: begin
          state_q <= STATE_LOOKUP_MIRROR;
        end
        STATE_LOOKUP_MIRROR: begin
          state_q <= STATE_SELECT;
        end
        STATE_SELECT: begin
          state_q <= STATE_DEROTATE;
        end
        STATE_DEROTATE: begin
          if (sum_valid_q && sum_index_q == 4'd15) begin
            derotate_done <= 1'b1;
            state_q       <= STATE_WAIT_UPDATE;
          end
        end
        STATE_WAIT_UPDATE: begin
          lag_q       <= 4'd0;
          tap_index_q <= 4'd0;
          if (update_start) begin
            if (update_enable) begin
              state_q <= STATE_FILTER;
            end else begin
              state_q <= STATE_DONE;
            end
          end
        end
        // The gradient loop starts without a drain: it reads e[l] in lag
        // order, and e[15] is written before its sixteenth product issues.
        STATE_FILTER: begin
          if (filter_last) begin
            tap_index_q <= 4'd0;
            lag_q       <= lag_q + 4'd1;
            if (lag_q == 4'd15) begin
              state_q <= STATE_GRADIENT;
            end
          end else begin
            tap_index_q <= tap_index_q + 4'd1;
          end
        end
        STATE_GRADIENT: begin
          if (gradient_last) begin
            tap_index_q <= tap_index_q + 4'd1;
            lag_q       <= tap_index_q + 4'd1;
            if (tap_index_q == 4'(N_TAPS - 1)) begin
              state_q <= STATE_GRADIENT_DRAIN;
            end
          end else begin
            lag_q <= lag_q + 4'd1;
          end
        end
        STATE_GRADIENT_DRAIN: begin
          if (step_valid_q && step_index_q == 4'(N_TAPS - 1)) begin
            state_q <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          done    <= 1'b1;
          state_q <= STATE_IDLE;
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  assign stream_ready = in_derotate;

endmodule
