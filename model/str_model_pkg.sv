// Receive timing reference model

package str_model_pkg;

  // symbol and window sizes
  localparam int SYMBOL_SAMPLES = 544;
  localparam int PREFIX_SAMPLES = 32;
  localparam int CORE_SAMPLES = 512;
  localparam int TONES = 256;
  localparam int WINDOW_BEATS = 128;
  localparam int MAX_LAGS = 64;

  // lane register addresses
  localparam int REG_CTRL = 8'h00;
  localparam int REG_SEED = 8'h01;
  localparam int REG_SEARCH = 8'h02;
  localparam int REG_LOCK = 8'h03;
  localparam int REG_SYNC = 8'h04;
  localparam int REG_STATUS = 8'h05;
  localparam int REG_EVENTS = 8'h06;
  localparam int REG_EPOCH = 8'h07;
  localparam int REG_PEAK = 8'h08;

  // top register addresses
  localparam int TOP_ID = 8'h00;
  localparam int TOP_LANE_EN = 8'h01;
  localparam int TOP_LANE_STATE = 8'h02;
  localparam int TOP_DROPPED = 8'h03;
  localparam logic [31:0] TOP_ID_VALUE = 32'h5354_0102;

  // lane register reset values
  localparam logic [31:0] RESET_SEED = 32'h0000_0001;
  localparam logic [31:0] RESET_SEARCH = 32'h0000_C000;
  localparam logic [31:0] RESET_LOCK = 32'h0000_1000;
  localparam logic [31:0] RESET_SYNC = 32'h0000_0010;

  // lane states in the status word
  localparam int STATE_IDLE = 0;
  localparam int STATE_ACQUIRING = 1;
  localparam int STATE_LOCKED = 2;

  // EVENTS bits
  localparam int EVENT_LOSS = 0;
  localparam int EVENT_OVERRUN = 1;
  localparam int EVENT_WEAK = 2;
  localparam int EVENT_MOVED = 3;

  // error codes of cfg_error and of error responses
  localparam logic [7:0] ERR_NONE = 8'h00;
  localparam logic [7:0] ERR_ACCESS = 8'h01;
  localparam logic [7:0] ERR_STALE_EPOCH = 8'h02;
  localparam logic [7:0] ERR_ROTATING = 8'h03;
  localparam logic [7:0] ERR_LANE_OFF = 8'h04;

  // packet operations and response codes
  localparam logic [3:0] OP_WRITE_REG = 4'h1;
  localparam logic [3:0] OP_READ_REG = 4'h2;
  localparam logic [3:0] OP_WRITE_TAP = 4'h3;
  localparam logic [3:0] OP_READ_TAP = 4'h4;
  localparam logic [3:0] RSP_WRITE_ACK = 4'h8;
  localparam logic [3:0] RSP_READ_DATA = 4'h9;
  localparam logic [3:0] RSP_ERROR = 4'hA;
  localparam logic [3:0] RSP_STATUS = 4'hC;

  typedef struct {
    int re;
    int im;
  } cplx_t;

  // Status word fields
  typedef struct {
    int epoch;
    int state;
    int prefix;
    int window;
    int start;
  } status_t;

  // Packet header fields (request or response)
  typedef struct {
    logic [3:0] code;
    logic [1:0] lane;
    logic       top;
    logic [7:0] addr;
    logic [7:0] low;
  } header_t;

  // Demapper beat fields
  typedef struct {
    logic [25:0] tone_even;
    logic [25:0] tone_odd;
    logic        epoch_bit;
    logic        saturated;
    logic        first_pair;
    int          pair;
    int          lane;
  } dmp_beat_t;

  // ---------------------------------------------------------------------------
  // Arithmetic helpers

  // Round half away from zero
  function automatic int round_away(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  // Limit to a signed range of the given width
  function automatic longint saturate(longint value, int bits, output bit clipped);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    clipped = 0;
    if (value > high) begin
      clipped = 1;
      return high;
    end
    if (value < low) begin
      clipped = 1;
      return low;
    end
    return value;
  endfunction

  // Sign-extend the low bits of a word
  function automatic int signed_field(longint word, int bits);
    longint mask;
    longint value;
    mask = (longint'(1) <<< bits) - 1;
    value = word & mask;
    if (value >= (longint'(1) <<< (bits - 1)))
      value -= (longint'(1) <<< bits);
    return int'(value);
  endfunction

  // Complex 16-bit word: real in bits 15:0, imaginary in 31:16
  function automatic logic [31:0] pack_cplx16(cplx_t value);
    logic [15:0] re;
    logic [15:0] im;
    re = 16'(value.re);
    im = 16'(value.im);
    return {im, re};
  endfunction

  function automatic cplx_t unpack_cplx16(logic [31:0] word);
    cplx_t value;
    value.re = signed_field(longint'(word[15:0]), 16);
    value.im = signed_field(longint'(word[31:16]), 16);
    return value;
  endfunction

  // Complex 13-bit word: real in bits 12:0, imaginary in 25:13
  function automatic logic [25:0] pack_cplx13(cplx_t value);
    logic [12:0] re;
    logic [12:0] im;
    re = 13'(value.re);
    im = 13'(value.im);
    return {im, re};
  endfunction

  function automatic cplx_t unpack_cplx13(logic [25:0] word);
    cplx_t value;
    value.re = signed_field(longint'(word[12:0]), 13);
    value.im = signed_field(longint'(word[25:13]), 13);
    return value;
  endfunction

  // Tap word: W1 in bits 63:32, W0 in bits 31:0
  function automatic logic [63:0] pack_taps(cplx_t w0, cplx_t w1);
    return {pack_cplx16(w1), pack_cplx16(w0)};
  endfunction

  // ---------------------------------------------------------------------------
  // Training PRBS

  // Sign bits of the 512 training samples: bit n set means b(n) = -1
  function automatic logic [CORE_SAMPLES-1:0] training_signs(int seed);
    logic [14:0] r;
    logic [CORE_SAMPLES-1:0] signs;
    logic step;
    r = 15'(seed);
    if (r == 0)
      r = 15'd1;
    for (int n = 0; n < CORE_SAMPLES; n++) begin
      step = r[14] ^ r[13];
      signs[n] = step;
      r = {r[13:0], step};
    end
    return signs;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample stream of one lane, indexed from 0

  class str_stream;
    int samples[$];

    function void push(int value);
      samples.push_back(value);
    endfunction

    function longint size();
      return longint'(samples.size());
    endfunction

    // Sample n, or 0 outside the stream
    function int at(longint n);
      int index;
      if (n < 0 || n >= longint'(samples.size()))
        return 0;
      index = int'(n);
      return samples[index];
    endfunction

    // Four samples as a 48-bit window beat, first sample in bits 11:0
    function logic [47:0] beat(longint first);
      logic [47:0] word;
      for (int i = 0; i < 4; i++)
        word[12*i +: 12] = 12'(at(first + i));
      return word;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Correlation and energy window search of one symbol

  class str_search;
    int lags;
    int shift;
    int threshold;
    int corr[MAX_LAGS];
    int energy[MAX_LAGS];
    longint best[MAX_LAGS + 1];
    int best_start[MAX_LAGS + 1];
    longint total;
    longint target;
    int peak;
    int prefix;
    int start;
    int window;

    function new(int lags = 32, int shift = 0, int threshold = 192);
      this.lags = lags;
      this.shift = shift;
      this.threshold = threshold;
    endfunction

    // c(l) for a symbol that starts at stream index m0
    function void correlate(str_stream x, longint m0, logic [CORE_SAMPLES-1:0] signs);
      for (int l = 0; l < lags; l++) begin
        int sum;
        sum = 0;
        for (int n = 0; n < CORE_SAMPLES; n++) begin
          if (signs[n])
            sum -= x.at(m0 + n + l);
          else
            sum += x.at(m0 + n + l);
        end
        corr[l] = sum;
      end
    endfunction

    // e(l), best(P), start(P), then P, s, w and the peak
    function void select();
      peak = 0;
      for (int l = 0; l < lags; l++) begin
        int magnitude;
        magnitude = corr[l] < 0 ? -corr[l] : corr[l];
        magnitude = magnitude >>> shift;
        if (magnitude > 511)
          magnitude = 511;
        energy[l] = magnitude * magnitude;
        if (energy[l] > peak)
          peak = energy[l];
      end
      for (int p = 8; p <= lags; p++) begin
        best[p] = -1;
        best_start[p] = 0;
        for (int s = 0; s <= lags - p; s++) begin
          longint sum;
          sum = 0;
          for (int i = s; i < s + p; i++)
            sum += energy[i];
          if (sum > best[p]) begin
            best[p] = sum;
            best_start[p] = s;
          end
        end
      end
      total = best[lags];
      target = (total * threshold) >>> 8;
      prefix = lags;
      for (int p = lags; p >= 8; p--)
        if (best[p] >= target)
          prefix = p;
      start = best_start[prefix];
      window = start + prefix - 1;
    endfunction

    // Both steps for one symbol
    function void run(str_stream x, longint m0, logic [CORE_SAMPLES-1:0] signs);
      correlate(x, m0, signs);
      select();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Tap rotation and the equalizer

  // C(a) = round(32767 cos(2 pi a / 512))
  function automatic int cos_q15(int a);
    return round_away(32767.0 * $cos(2.0 * 3.14159265358979323846 * real'(a) / 512.0));
  endfunction

  // S(a) = round(32767 sin(2 pi a / 512))
  function automatic int sin_q15(int a);
    return round_away(32767.0 * $sin(2.0 * 3.14159265358979323846 * real'(a) / 512.0));
  endfunction

  // (n * delta) mod 512, never negative
  function automatic int phase_index(int n, int delta);
    int a;
    a = (n * delta) % 512;
    if (a < 0)
      a += 512;
    return a;
  endfunction

  // W times exp(-j 2 pi a / 512), rounded and limited to 16 bits
  function automatic cplx_t rotate_tap(cplx_t w, int a, output bit clipped);
    longint c;
    longint s;
    longint re;
    longint im;
    bit clip_re;
    bit clip_im;
    cplx_t result;
    c = cos_q15(a);
    s = sin_q15(a);
    re = (longint'(w.re) * c + longint'(w.im) * s + (longint'(1) <<< 14)) >>> 15;
    im = (longint'(w.im) * c - longint'(w.re) * s + (longint'(1) <<< 14)) >>> 15;
    result.re = int'(saturate(re, 16, clip_re));
    result.im = int'(saturate(im, 16, clip_im));
    clipped = clip_re | clip_im;
    return result;
  endfunction

  // Z(k) = W0 Y(k) + W1 Y(k-1), rounded and limited to 13 bits
  function automatic cplx_t equalize(cplx_t w0, cplx_t w1, cplx_t y, cplx_t yp,
                                     output bit clipped);
    longint zr;
    longint zi;
    bit clip_re;
    bit clip_im;
    cplx_t z;
    zr = longint'(w0.re) * y.re - longint'(w0.im) * y.im
       + longint'(w1.re) * yp.re - longint'(w1.im) * yp.im;
    zi = longint'(w0.re) * y.im + longint'(w0.im) * y.re
       + longint'(w1.re) * yp.im + longint'(w1.im) * yp.re;
    z.re = int'(saturate((zr + (longint'(1) <<< 17)) >>> 18, 13, clip_re));
    z.im = int'(saturate((zi + (longint'(1) <<< 17)) >>> 18, 13, clip_im));
    clipped = clip_re | clip_im;
    return z;
  endfunction

  // Tap store of one lane and its start epoch
  class str_tap_store;
    cplx_t w0[TONES];
    cplx_t w1[TONES];
    int epoch;
    int clipped_taps;

    function new();
      clear();
    endfunction

    function void clear();
      for (int k = 0; k < TONES; k++) begin
        w0[k] = '{0, 0};
        w1[k] = '{0, 0};
      end
      epoch = 0;
      clipped_taps = 0;
    endfunction

    function void write(int k, logic [63:0] word);
      w0[k] = unpack_cplx16(word[31:0]);
      w1[k] = unpack_cplx16(word[63:32]);
    endfunction

    function logic [63:0] read(int k);
      return pack_taps(w0[k], w1[k]);
    endfunction

    // Rotation for a start change of delta samples; counts clipped taps
    function void realign(int delta);
      bit clipped;
      clipped_taps = 0;
      for (int k = 0; k < TONES; k++) begin
        w0[k] = rotate_tap(w0[k], phase_index(k, delta), clipped);
        clipped_taps += clipped;
        w1[k] = rotate_tap(w1[k], phase_index(k - 1, delta), clipped);
        clipped_taps += clipped;
      end
      epoch = (epoch + 1) % 256;
    endfunction

    function void copy_from(str_tap_store other);
      for (int k = 0; k < TONES; k++) begin
        w0[k] = other.w0[k];
        w1[k] = other.w1[k];
      end
      epoch = other.epoch;
    endfunction

    // One tone of a symbol: Y(k) and Y(k-1), with Y(-1) = 0 given by the caller
    function cplx_t tone(int k, cplx_t y, cplx_t yp, output bit clipped);
      return equalize(w0[k], w1[k], y, yp, clipped);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Status word

  function automatic logic [31:0] pack_status(status_t status);
    return {8'(status.epoch), 2'(status.state), 6'(status.prefix), 8'(status.window),
            2'b00, 6'(status.start)};
  endfunction

  function automatic status_t unpack_status(logic [31:0] word);
    status_t status;
    status.epoch = int'(word[31:24]);
    status.state = int'(word[23:22]);
    status.prefix = int'(word[21:16]);
    status.window = int'(word[15:8]);
    status.start = int'(word[5:0]);
    return status;
  endfunction

  // ---------------------------------------------------------------------------
  // Framer: acquisition, tracking and the windows sent

  // A window sent for one data symbol
  typedef struct {
    int     index;
    longint symbol_start;
    longint first;
    int     window;
    int     epoch;
  } window_t;

  // The outcome of one correlated symbol
  typedef struct {
    longint symbol_start;
    int     state_before;
    bit     locked;
    bit     weak_peak;
    int     prefix;
    int     start;
    int     window;
    int     peak;
    int     delta;
    int     epoch;
  } sync_t;

  class str_framer;
    // configuration, as in SEED, SEARCH, LOCK and SYNC
    int lags;
    int seed;
    int shift;
    int search_threshold;
    int lock_threshold;
    int period;

    // timing state
    int state;
    longint origin;
    longint boundary;
    int misses;
    int moves;
    int symbol_in_frame;
    int prefix;
    int start;
    int window;
    int epoch;

    // PEAK: the peak of the last search result taken, kept over a new run
    int peak;

    // results so far
    window_t windows[$];
    sync_t syncs[$];
    int correlated;
    logic [CORE_SAMPLES-1:0] signs;
    str_search search;

    function new(int lags = 32);
      this.lags = lags;
      reset();
    endfunction

    // Register reset: idle, P, s, w and the epoch at 0
    function void reset();
      seed = int'(RESET_SEED);
      shift = int'(RESET_SEARCH[3:0]);
      search_threshold = int'(RESET_SEARCH[15:8]);
      lock_threshold = int'(RESET_LOCK[17:0]);
      period = int'(RESET_SYNC[7:0]);
      state = STATE_IDLE;
      prefix = 0;
      start = 0;
      window = 0;
      epoch = 0;
      peak = 0;
      windows.delete();
      syncs.delete();
      correlated = 0;
    endfunction

    function void configure(int seed, int shift, int search_threshold, int lock_threshold,
                            int period);
      this.seed = seed;
      this.shift = shift;
      this.search_threshold = search_threshold;
      this.lock_threshold = lock_threshold;
      this.period = period;
    endfunction

    // CTRL.run set: lane sample 0 is stream index origin
    function void run(longint origin);
      this.origin = origin;
      windows.delete();
      syncs.delete();
      correlated = 0;
      boundary = origin;
      misses = 0;
      moves = 0;
      symbol_in_frame = 0;
      state = STATE_ACQUIRING;
      signs = training_signs(seed);
      search = new(lags, shift, search_threshold);
    endfunction

    // Loss of timing or CTRL.run cleared
    function void stop();
      state = STATE_IDLE;
    endfunction

    // Stream index at which the next symbol can be decided
    function longint next_decision();
      return boundary + CORE_SAMPLES + lags - 1;
    endfunction

    // Apply a search result; a lock sets the start, a move while locked rotates the taps
    function void apply(inout sync_t record, input bit acquired);
      record.delta = acquired ? 0 : search.window - window;
      if (record.delta != 0)
        epoch = (epoch + 1) % 256;
      record.epoch = epoch;
      prefix = search.prefix;
      start = search.start;
      window = search.window;
    endfunction

    // Decide the next symbol if the stream holds it; 1 when one was decided
    function bit step(str_stream x);
      sync_t record;
      if (state == STATE_IDLE || x.size() <= next_decision())
        return 0;
      record = '{default: 0};
      record.symbol_start = boundary;
      record.state_before = state;
      if (state == STATE_ACQUIRING) begin
        search.run(x, boundary, signs);
        correlated++;
        peak = search.peak;
        record.peak = search.peak;
        record.prefix = search.prefix;
        record.start = search.start;
        record.window = search.window;
        if (search.peak >= lock_threshold) begin
          record.locked = 1;
          apply(record, 1);
          state = STATE_LOCKED;
          symbol_in_frame = 0;
          boundary += SYMBOL_SAMPLES;
        end else begin
          misses++;
          boundary += SYMBOL_SAMPLES;
          if (misses == period) begin
            misses = 0;
            moves++;
            boundary += lags;
          end
        end
        syncs.push_back(record);
        return 1;
      end
      symbol_in_frame = (symbol_in_frame + 1) % period;
      if (symbol_in_frame == 0) begin
        search.run(x, boundary, signs);
        correlated++;
        peak = search.peak;
        record.peak = search.peak;
        record.prefix = search.prefix;
        record.start = search.start;
        record.window = search.window;
        record.locked = 1;
        record.weak_peak = search.peak < lock_threshold;
        // A weak sync keeps the timing: its result is not applied
        if (record.weak_peak) begin
          record.delta = 0;
          record.epoch = epoch;
          record.prefix = prefix;
          record.start = start;
          record.window = window;
        end else begin
          apply(record, 0);
        end
        syncs.push_back(record);
      end else begin
        window_t sent;
        sent.index = windows.size();
        sent.symbol_start = boundary;
        sent.first = boundary + window;
        sent.window = window;
        sent.epoch = epoch;
        windows.push_back(sent);
      end
      boundary += SYMBOL_SAMPLES;
      return 1;
    endfunction

    // Acquisition alone: the first locking symbol at or before stream index limit
    function bit acquire(str_stream x, longint origin, longint limit, output sync_t lock);
      run(origin);
      while (next_decision() <= limit && step(x)) begin
        if (state == STATE_LOCKED) begin
          lock = syncs[$];
          return 1;
        end
      end
      return 0;
    endfunction

    function status_t status();
      status_t value;
      value.epoch = epoch;
      value.state = state;
      value.prefix = prefix;
      value.window = window;
      value.start = start;
      return value;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Test signal

  // Small generator with its own state, so that a stream depends only on its seed
  class str_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in low .. high
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  // Lane sample stream: sync symbols of +/-A, random data, a short channel, 12-bit limit
  class str_signal;
    int amplitude;
    int data_range;
    int period;
    int tap_values[$];
    int delay;
    int symbols;
    int clipped;
    logic [CORE_SAMPLES-1:0] signs;
    int sent[$];
    str_random random;

    // taps are in units of 1/1024, tap i at delay + i samples
    function new(int seed, int period, int amplitude, int data_range, int unsigned random_seed);
      signs = training_signs(seed);
      this.period = period;
      this.amplitude = amplitude;
      this.data_range = data_range;
      random = new(random_seed);
      tap_values = '{1024};
      delay = 0;
      symbols = 0;
      clipped = 0;
    endfunction

    function void set_channel(int taps[$], int delay);
      tap_values = taps;
      this.delay = delay;
    endfunction

    // Stream index of the first core sample of symbol q, before the channel
    function longint core_start(int q);
      return longint'(q) * SYMBOL_SAMPLES + PREFIX_SAMPLES;
    endfunction

    function bit is_sync(int q);
      return (q % period) == 0;
    endfunction

    // Append the next 544 received samples to the stream
    function void next_symbol(str_stream out);
      int core[CORE_SAMPLES];
      for (int n = 0; n < CORE_SAMPLES; n++) begin
        if (is_sync(symbols))
          core[n] = signs[n] ? -amplitude : amplitude;
        else
          core[n] = random.range(-data_range, data_range);
      end
      for (int n = 0; n < SYMBOL_SAMPLES; n++) begin
        longint sum;
        bit clip;
        int index;
        sent.push_back(n < PREFIX_SAMPLES ? core[CORE_SAMPLES - PREFIX_SAMPLES + n]
                                         : core[n - PREFIX_SAMPLES]);
        index = sent.size() - 1;
        sum = 0;
        for (int i = 0; i < tap_values.size(); i++) begin
          int from;
          from = index - delay - i;
          if (from >= 0)
            sum += longint'(tap_values[i]) * sent[from];
        end
        sum = (sum + 512) >>> 10;
        sum = saturate(sum, 12, clip);
        clipped += clip;
        out.push(int'(sum));
      end
      symbols++;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Lane registers as seen on the cfg_ bus

  class str_lane_regs;
    bit run;
    logic [14:0] seed;
    logic [3:0] shift;
    logic [7:0] threshold;
    logic [17:0] lock;
    logic [7:0] period;
    logic [3:0] events;
    logic [17:0] peak;
    status_t status;

    function new();
      reset();
    endfunction

    function void reset();
      run = 0;
      seed = 15'(RESET_SEED);
      shift = RESET_SEARCH[3:0];
      threshold = RESET_SEARCH[15:8];
      lock = RESET_LOCK[17:0];
      period = RESET_SYNC[7:0];
      events = 0;
      peak = 0;
      status = '{default: 0};
    endfunction

    // Bits that a register holds; a read returns these and zeros elsewhere
    static function logic [31:0] mask(int addr);
      case (addr)
        REG_CTRL: return 32'h0000_0001;
        REG_SEED: return 32'h0000_7FFF;
        REG_SEARCH: return 32'h0000_FF0F;
        REG_LOCK: return 32'h0003_FFFF;
        REG_SYNC: return 32'h0000_00FF;
        REG_STATUS: return 32'hFFFF_FF3F;
        REG_EVENTS: return 32'h0000_000F;
        REG_EPOCH: return 32'h0000_00FF;
        REG_PEAK: return 32'h0003_FFFF;
        default: return 32'h0;
      endcase
    endfunction

    // One register access; returns the error code
    function logic [7:0] access(bit write, int addr, logic [31:0] wdata,
                                output logic [31:0] rdata);
      rdata = 0;
      case (addr)
        REG_CTRL: begin
          if (write)
            run = wdata[0];
          rdata = {31'b0, run};
        end
        REG_SEED: begin
          if (write)
            seed = wdata[14:0];
          rdata = {17'b0, seed};
        end
        REG_SEARCH: begin
          if (write) begin
            shift = wdata[3:0];
            threshold = wdata[15:8];
          end
          rdata = {16'b0, threshold, 4'b0, shift};
        end
        REG_LOCK: begin
          if (write)
            lock = wdata[17:0];
          rdata = {14'b0, lock};
        end
        REG_SYNC: begin
          if (write)
            period = wdata[7:0];
          rdata = {24'b0, period};
        end
        REG_STATUS: begin
          if (write)
            return ERR_ACCESS;
          rdata = pack_status(status);
        end
        REG_EVENTS: begin
          if (write)
            events &= ~wdata[3:0];
          rdata = {28'b0, events};
        end
        REG_EPOCH: begin
          if (write)
            return ERR_ACCESS;
          rdata = {24'b0, 8'(status.epoch)};
        end
        REG_PEAK: begin
          if (write)
            return ERR_ACCESS;
          rdata = {14'b0, peak};
        end
        default: return ERR_ACCESS;
      endcase
      return ERR_NONE;
    endfunction

    // EVENTS.moved at the EPOCH step of a realignment. A clear in the same
    // cycle loses, so apply that clear first.
    function void realigned();
      events[EVENT_MOVED] = 1;
    endfunction

    // Outcome of a tap write carrying an epoch, given the lane's epoch
    static function logic [7:0] tap_write_error(int write_epoch, int lane_epoch, bit rotating);
      if (rotating)
        return ERR_ROTATING;
      if ((write_epoch % 256) != (lane_epoch % 256))
        return ERR_STALE_EPOCH;
      return ERR_NONE;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Top level: tone order, demapper beats and packets

  function automatic int bitrev8(int m);
    logic [7:0] value;
    logic [7:0] reversed;
    value = 8'(m);
    for (int i = 0; i < 8; i++)
      reversed[i] = value[7 - i];
    return int'(reversed);
  endfunction

  // FFT tone beat j: tone bitrev(2j) in bits 31:0, bitrev(2j+1) in 63:32
  function automatic logic [63:0] fft_tone_beat(cplx_t tones[TONES], int j);
    return {pack_cplx16(tones[bitrev8(2 * j + 1)]), pack_cplx16(tones[bitrev8(2 * j)])};
  endfunction

  // Natural order from the 128 beats of a tone window
  function automatic void reorder_tones(logic [63:0] beats[WINDOW_BEATS],
                                        output cplx_t tones[TONES]);
    for (int j = 0; j < WINDOW_BEATS; j++) begin
      tones[bitrev8(2 * j)] = unpack_cplx16(beats[j][31:0]);
      tones[bitrev8(2 * j + 1)] = unpack_cplx16(beats[j][63:32]);
    end
  endfunction

  // Half of the reorder banks that a tone is written to
  function automatic int reorder_bank(int k);
    return k >= 128 ? 1 : 0;
  endfunction

  // Demapper beat: tones 2p and 2p+1 of one lane with their tag
  function automatic logic [63:0] pack_dmp_beat(dmp_beat_t beat);
    logic [63:0] word;
    word[25:0] = beat.tone_even;
    word[51:26] = beat.tone_odd;
    word[52] = beat.epoch_bit;
    word[53] = beat.saturated;
    word[54] = beat.pair == 0;
    word[61:55] = 7'(beat.pair);
    word[63:62] = 2'(beat.lane);
    return word;
  endfunction

  function automatic dmp_beat_t unpack_dmp_beat(logic [63:0] word);
    dmp_beat_t beat;
    beat.tone_even = word[25:0];
    beat.tone_odd = word[51:26];
    beat.epoch_bit = word[52];
    beat.saturated = word[53];
    beat.first_pair = word[54];
    beat.pair = int'(word[61:55]);
    beat.lane = int'(word[63:62]);
    return beat;
  endfunction

  // Demapper beat from two eq_ outputs (eq_data and eq_flags of tones 2p and 2p+1)
  function automatic logic [63:0] merge_beat(int lane, int pair, logic [25:0] even_data,
                                             logic [1:0] even_flags, logic [25:0] odd_data,
                                             logic [1:0] odd_flags);
    dmp_beat_t beat;
    beat.tone_even = even_data;
    beat.tone_odd = odd_data;
    beat.epoch_bit = even_flags[0];
    beat.saturated = even_flags[1] | odd_flags[1];
    beat.first_pair = pair == 0;
    beat.pair = pair;
    beat.lane = lane;
    return pack_dmp_beat(beat);
  endfunction

  // Request header: operation, lane, top bit, address and epoch
  function automatic logic [31:0] pack_header(header_t header);
    return {header.code, header.lane, header.top, 9'b0, header.addr, header.low};
  endfunction

  function automatic header_t unpack_header(logic [31:0] word);
    header_t header;
    header.code = word[31:28];
    header.lane = word[27:26];
    header.top = word[25];
    header.addr = word[15:8];
    header.low = word[7:0];
    return header;
  endfunction

  function automatic logic [31:0] request_header(logic [3:0] op, int lane, bit top, int addr,
                                                 int epoch = 0);
    header_t header;
    header.code = op;
    header.lane = 2'(lane);
    header.top = top;
    header.addr = 8'(addr);
    header.low = 8'(epoch);
    return pack_header(header);
  endfunction

  // Payload words that follow a request header
  function automatic int request_payload(logic [3:0] op);
    case (op)
      OP_WRITE_REG: return 1;
      OP_WRITE_TAP: return 2;
      default: return 0;
    endcase
  endfunction

  // Response words for a request as a whole; a stand-in for the top's registers and lanes
  class str_top_model;
    logic [3:0] lane_en;
    logic [3:0] lane_running;
    logic [3:0] lane_alive;
    logic [3:0] lane_stopping;
    logic [7:0] dropped[4];
    str_lane_regs lanes[4];
    str_tap_store taps[4];
    bit rotating[4];

    function new();
      for (int lane = 0; lane < 4; lane++) begin
        lanes[lane] = new();
        taps[lane] = new();
      end
      reset();
    endfunction

    function void reset();
      lane_en = 0;
      lane_running = 0;
      lane_alive = 0;
      lane_stopping = 0;
      for (int lane = 0; lane < 4; lane++) begin
        dropped[lane] = 0;
        lanes[lane].reset();
        rotating[lane] = 0;
      end
    endfunction

    function logic [31:0] lane_state();
      return {24'b0, lane_alive, lane_running};
    endfunction

    function logic [31:0] dropped_word();
      return {dropped[3], dropped[2], dropped[1], dropped[0]};
    endfunction

    // A lane that the top must answer for itself with error 0x04
    function bit lane_off(int lane);
      return !lane_en[lane] || lane_stopping[lane] || !lane_alive[lane];
    endfunction

    // Response to a request: header words[0], payload after it
    function void respond(logic [31:0] request[$], output logic [31:0] response[$]);
      header_t in;
      header_t out;
      logic [31:0] rdata;
      logic [7:0] error;
      int lane;
      in = unpack_header(request[0]);
      lane = int'(in.lane);
      out = in;
      out.low = 0;
      response.delete();
      error = ERR_NONE;
      rdata = 0;
      if (!(in.code inside {OP_WRITE_REG, OP_READ_REG, OP_WRITE_TAP, OP_READ_TAP})) begin
        error = ERR_ACCESS;
      end else if (in.top) begin
        if (in.code == OP_WRITE_TAP || in.code == OP_READ_TAP)
          error = ERR_ACCESS;
        else if (in.code == OP_WRITE_REG && in.addr == TOP_LANE_EN)
          lane_en = request[1][3:0];
        else if (in.code == OP_WRITE_REG)
          error = ERR_ACCESS;
        else if (in.addr == TOP_ID)
          rdata = TOP_ID_VALUE;
        else if (in.addr == TOP_LANE_EN)
          rdata = {28'b0, lane_en};
        else if (in.addr == TOP_LANE_STATE)
          rdata = lane_state();
        else if (in.addr == TOP_DROPPED)
          rdata = dropped_word();
        else
          error = ERR_ACCESS;
      end else if (lane_off(lane)) begin
        error = ERR_LANE_OFF;
      end else if (in.code == OP_WRITE_REG || in.code == OP_READ_REG) begin
        error = lanes[lane].access(in.code == OP_WRITE_REG, int'(in.addr),
                                   in.code == OP_WRITE_REG ? request[1] : 32'h0, rdata);
      end else if (in.code == OP_WRITE_TAP) begin
        error = str_lane_regs::tap_write_error(int'(in.low), taps[lane].epoch, rotating[lane]);
        if (error == ERR_NONE)
          taps[lane].write(int'(in.addr), {request[2], request[1]});
      end
      if (error != ERR_NONE) begin
        out.code = RSP_ERROR;
        out.low = error;
        response.push_back(pack_header(out));
        return;
      end
      if (in.code == OP_WRITE_REG || in.code == OP_WRITE_TAP) begin
        out.code = RSP_WRITE_ACK;
        response.push_back(pack_header(out));
      end else begin
        out.code = RSP_READ_DATA;
        response.push_back(pack_header(out));
        if (in.code == OP_READ_TAP) begin
          logic [63:0] word;
          word = taps[lane].read(int'(in.addr));
          response.push_back(word[31:0]);
          response.push_back(word[63:32]);
        end else begin
          response.push_back(rdata);
        end
      end
    endfunction

    // Status packet of a lane: header with the epoch, then the status word
    function void status_packet(int lane, logic [31:0] status_word,
                                output logic [31:0] packet[$]);
      header_t out;
      out.code = RSP_STATUS;
      out.lane = 2'(lane);
      out.top = 0;
      out.addr = 0;
      out.low = status_word[31:24];
      packet.delete();
      packet.push_back(pack_header(out));
      packet.push_back(status_word);
    endfunction
  endclass

endpackage
