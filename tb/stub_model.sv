// Reference model of the stub finder at its ports and registers

package stub_model_pkg;

  import stub_finder_pkg::TOP_SLOTS;

  localparam int POSITIONS = 512;
  localparam int BEND_BINS = 16;
  localparam int MAX_VOTES = 3;
  localparam int STUB_CAP = 6;
  localparam int REGIONS = 8;
  localparam int TAG_MODULO = 4096;

  // Partitions clear their memories for this many cycles after the core reset
  localparam int MEMORY_CLEAR_CYCLES = 256;

  // Ready may follow the clear by a few cycles, so we accept a first admitted slot anywhere in
  // this window and resolve it from what leaves the ports.
  localparam int READY_SLACK_CYCLES = 30;

  localparam bit [1:0] PACKET_CLUSTERS = 2'd0;
  localparam bit [1:0] PACKET_WRITE = 2'd1;
  localparam bit [1:0] PACKET_READ = 2'd2;
  localparam bit [1:0] PACKET_RESERVED = 2'd3;

  // Register map
  localparam bit [7:0] ADDRESS_MASK_BOTTOM = 8'h00;
  localparam bit [7:0] ADDRESS_MASK_TOP = 8'h10;
  localparam bit [7:0] ADDRESS_REGION_OFFSET = 8'h20;
  localparam bit [7:0] ADDRESS_REGION_LIMIT = 8'h28;
  localparam bit [7:0] ADDRESS_VOTE_THRESHOLD = 8'h30;
  localparam bit [7:0] ADDRESS_STUB_FILTER = 8'h31;
  localparam bit [7:0] ADDRESS_COUNTERS = 8'h40;
  localparam bit [7:0] ADDRESS_REVISION = 8'h4E;
  localparam bit [7:0] ADDRESS_CLEAR_COUNTERS = 8'h4F;

  // Major in bits 15:8, minor in bits 7:0
  localparam bit [15:0] REVISION = 16'h0300;

  localparam int COUNTER_TRUNCATED = 0;
  localparam int COUNTER_OVER_CAP = 1;
  localparam int COUNTER_FIFO0_DROP = 2;
  localparam int COUNTER_FIFO1_DROP = 3;
  localparam int COUNTER_FRAMING = 4;
  localparam int COUNTER_VOIDED = 5;
  localparam int COUNTER_LOST = 6;
  localparam int COUNTER_OVERRUN = 7;
  localparam int COUNTER_FILTERED = 8;
  localparam int COUNTERS = 9;

  localparam bit [15:0] REGION_LIMIT_RESET = 16'h0502;
  localparam bit [15:0] REGION_LIMIT_BITS = 16'h1F1F;

  typedef enum int {
    SLOT_IDLE,
    SLOT_VOIDED,
    SLOT_CLUSTERS,
    SLOT_WRITE,
    SLOT_READ,
    SLOT_RESERVED
  } slot_kind_e;

  typedef enum int {
    ADMIT_NO,
    ADMIT_YES,
    ADMIT_MAYBE
  } admission_e;

  // Bus and cluster fields

  function automatic bit word_valid(bit [63:0] word);
    return word[60];
  endfunction

  function automatic bit word_start(bit [63:0] word);
    return word[61];
  endfunction

  function automatic bit [1:0] word_packet(bit [63:0] word);
    return word[63:62];
  endfunction

  function automatic bit [11:0] word_bottom(bit [63:0] word, int index);
    return index == 0 ? word[59:48] : word[47:36];
  endfunction

  function automatic bit [11:0] word_top(bit [63:0] word, int index);
    case (index)
      0: return word[35:24];
      1: return word[23:12];
      default: return word[11:0];
    endcase
  endfunction

  function automatic int cluster_position(bit [11:0] field);
    return int'(field[11:3]);
  endfunction

  function automatic int cluster_strip(bit [11:0] field);
    return int'(field[11:4]);
  endfunction

  function automatic bit cluster_empty(bit [11:0] field);
    return field[2:0] == 3'd0;
  endfunction

  function automatic bit is_counter_address(bit [7:0] address);
    return address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + COUNTERS;
  endfunction

  // A write to a counter's own address or to clear_counters clears that counter
  function automatic bit clears_counter(bit [7:0] write_address, bit [7:0] counter_address);
    return write_address == counter_address || write_address == ADDRESS_CLEAR_COUNTERS;
  endfunction

  function automatic bit [31:0] reply_word(bit [7:0] address, bit [15:0] data);
    return {1'b1, 7'd0, address, data};
  endfunction

  // Stub word fields

  function automatic bit [11:0] stub_tag(bit [31:0] word);
    return word[30:19];
  endfunction

  function automatic int stub_position(bit [31:0] word);
    return int'(word[18:10]);
  endfunction

  function automatic string stub_text(bit [31:0] word);
    if (word[31])
      return $sformatf("reply addr %02h data %04h", word[23:16], word[15:0]);
    return $sformatf("stub tag %0d pos %0d bend %0d class %0d votes %0d", word[30:19], word[18:10],
                     $signed(word[9:4]), word[3:2], word[1:0]);
  endfunction

  function automatic bit [1:0] stub_class(bit [31:0] word);
    return word[3:2];
  endfunction

  // Small generator with a fixed sequence, so that every simulator sees the same stimulus
  class model_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in low..high, both included
    function int range(int low, int high);
      bit [63:0] value = next();
      if (high <= low)
        return low;
      return low + int'(value % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class configuration;
    bit [15:0] mask_bottom [16];
    bit [15:0] mask_top [16];
    bit [4:0] region_offset [REGIONS];
    bit [15:0] region_limit [REGIONS];
    bit [1:0] vote_threshold;
    bit [1:0] stub_filter;

    function new();
      reset();
    endfunction

    function void reset();
      for (int k = 0; k < 16; k++) begin
        mask_bottom[k] = 16'h0000;
        mask_top[k] = 16'h0000;
      end
      for (int r = 0; r < REGIONS; r++) begin
        region_offset[r] = 5'd0;
        region_limit[r] = REGION_LIMIT_RESET;
      end
      vote_threshold = 2'd1;
      stub_filter = 2'd0;
    endfunction

    function void write(bit [7:0] address, bit [15:0] data);
      if (address < ADDRESS_MASK_TOP)
        mask_bottom[address[3:0]] = data;
      else if (address < ADDRESS_REGION_OFFSET)
        mask_top[address[3:0]] = data;
      else if (address < ADDRESS_REGION_LIMIT)
        region_offset[address[2:0]] = data[4:0];
      else if (address < ADDRESS_VOTE_THRESHOLD)
        region_limit[address[2:0]] = data & REGION_LIMIT_BITS;
      else if (address == ADDRESS_VOTE_THRESHOLD)
        vote_threshold = data[1:0];
      else if (address == ADDRESS_STUB_FILTER)
        stub_filter = data[1:0];
    endfunction

    // Counters are kept by the scoreboard, which knows when they count
    function bit [15:0] read(bit [7:0] address);
      if (address < ADDRESS_MASK_TOP)
        return mask_bottom[address[3:0]];
      if (address < ADDRESS_REGION_OFFSET)
        return mask_top[address[3:0]];
      if (address < ADDRESS_REGION_LIMIT)
        return {11'd0, region_offset[address[2:0]]};
      if (address < ADDRESS_VOTE_THRESHOLD)
        return region_limit[address[2:0]];
      if (address == ADDRESS_VOTE_THRESHOLD)
        return {14'd0, vote_threshold};
      if (address == ADDRESS_STUB_FILTER)
        return {14'd0, stub_filter};
      if (address == ADDRESS_REVISION)
        return REVISION;
      return 16'h0000;
    endfunction

    function bit masked(bit top_layer, int strip);
      bit [15:0] mask = top_layer ? mask_top[strip / 16] : mask_bottom[strip / 16];
      return mask[strip % 16];
    endfunction
  endclass

  // Vote fill, peak finding and classification of one crossing

  function automatic int vote_key(int position, int bin);
    return position * BEND_BINS + bin;
  endfunction

  function automatic int vote_count(const ref int votes [int], input int position, input int bin);
    if (position < 0 || position >= POSITIONS || bin < 0 || bin >= BEND_BINS)
      return 0;
    if (!votes.exists(vote_key(position, bin)))
      return 0;
    return votes[vote_key(position, bin)];
  endfunction

  // Momentum class from the corrected bend. The bend of a bottom/top pair measures the track's
  // curvature, so a small corrected bend marks a high transverse momentum track (Cieri et al.,
  // L1 Track Finding for a Time Multiplexed Trigger, section The Time Multiplexed Trigger).
  function automatic bit [31:0] classify(int position, int bin, int count, bit [11:0] tag,
                                         configuration settings);
    int region = position / 64;
    int offset = int'($signed(settings.region_offset[region]));
    int bend = (bin - 8) - offset;
    int magnitude = bend < 0 ? -bend : bend;
    int tight = int'(settings.region_limit[region][4:0]);
    int loose = int'(settings.region_limit[region][12:8]);
    bit [1:0] momentum = magnitude <= tight ? 2'd2 : magnitude <= loose ? 2'd1 : 2'd0;
    bit [5:0] bend_bits = 6'(bend);
    bit [8:0] position_bits = 9'(position);
    bit [1:0] count_bits = 2'(count);
    return {1'b0, tag, position_bits, bend_bits, momentum, count_bits};
  endfunction

  function automatic void find_stubs(input int bottom [$], input int top [$], input configuration settings,
                                     input bit [11:0] tag, output bit [31:0] stubs [$],
                                     output int over_cap);
    int votes [int];
    int threshold;
    stubs = {};
    over_cap = 0;

    // Accumulator fill: every bottom/top pair inside the bend window adds one vote to its cell,
    // as the Accumulator of Alfonsi et al., Hough Transform FPGA solution for High Energy
    // Physics online fast tracking, section 2. Cells saturate at 3.
    foreach (bottom[i]) begin
      foreach (top[j]) begin
        int bend = top[j] - bottom[i];
        if (bend >= -8 && bend <= 7) begin
          int key = vote_key(bottom[i], bend + 8);
          if (!votes.exists(key))
            votes[key] = 0;
          if (votes[key] < MAX_VOTES)
            votes[key] = votes[key] + 1;
        end
      end
    end

    // Threshold and neighbour check over the 3x3 window, as the threshold and neighbouring-bin
    // comparison of the same document, section 2. Ties go to the lower position, then the lower bin.
    threshold = settings.vote_threshold == 0 ? 1 : int'(settings.vote_threshold);
    foreach (votes[key]) begin
      int position = key / BEND_BINS;
      int bin = key % BEND_BINS;
      int count = votes[key];
      bit peak = count >= threshold;
      for (int dp = -1; dp <= 1; dp++) begin
        for (int db = -1; db <= 1; db++) begin
          if (dp != 0 || db != 0) begin
            int neighbour = vote_count(votes, position + dp, bin + db);
            if (dp < 0 || (dp == 0 && db < 0)) begin
              if (!(count > neighbour))
                peak = 0;
            end else begin
              if (!(count >= neighbour))
                peak = 0;
            end
          end
        end
      end
      if (peak) begin
        if (stubs.size() < STUB_CAP)
          stubs.push_back(classify(position, bin, count, tag, settings));
        else
          over_cap++;
      end
    end
  endfunction

  // One judged slot and what it should produce
  class slot_record;
    int epoch;
    int label;
    longint number;
    bit [11:0] tag;
    slot_kind_e kind;
    bit [63:0] words [3];
    longint first_cycle;
    longint judge_cycle;
    real first_time;
    int framing_errors;

    admission_e admission;
    bit admission_candidate;
    bit admission_last_candidate;
    int truncated;
    int over_cap;
    bit [31:0] stubs [$];
    bit [1:0] stub_filter;
    bit [31:0] filtered [$];

    bit [7:0] address;
    bit [15:0] data;
    bit counter_access;
    bit [31:0] reply;

    function string describe();
      string kind_text;
      case (kind)
        SLOT_IDLE: kind_text = "idle";
        SLOT_VOIDED: kind_text = "voided";
        SLOT_CLUSTERS: kind_text = "clusters";
        SLOT_WRITE: kind_text = "write";
        SLOT_READ: kind_text = "read";
        default: kind_text = "reserved";
      endcase
      return $sformatf("epoch %0d slot %0d (%s, first word at cycle %0d)", epoch, number, kind_text,
                       first_cycle);
    endfunction
  endclass

  class stub_finder_model;
    configuration settings;
    int epoch;
    bit locked;
    int word_index;
    bit [63:0] words [3];
    longint word_cycles [3];
    real word_times [3];
    int word_labels [3];
    longint slot_number;
    longint release_cycle;

    // Whether a slot certainly admitted has been seen since the reset
    bit admission_closed;
    bit admission_open_candidates;

    slot_record records [$];

    function new();
      settings = new();
      epoch = -1;
      core_reset();
    endfunction

    function void core_reset();
      epoch++;
      settings.reset();
      locked = 0;
      word_index = 0;
      slot_number = 0;
      release_cycle = 0;
      admission_closed = 0;
      admission_open_candidates = 0;
    endfunction

    // Cycle of the edge after which the core logic runs again
    function void release_core(longint cycle);
      release_cycle = cycle;
    endfunction

    // The label is the testbench's own mark on the word and is carried into the record
    function void sample(longint cycle, real time_ns, bit [63:0] word, int label);
      if (!locked) begin
        if (!(word_valid(word) && word_start(word)))
          return;
        locked = 1;
        word_index = 0;
      end
      words[word_index] = word;
      word_cycles[word_index] = cycle;
      word_times[word_index] = time_ns;
      word_labels[word_index] = label;
      if (word_index == 2) begin
        judge();
        slot_number++;
        word_index = 0;
      end else begin
        word_index++;
      end
    endfunction

    // Candidates for the first admitted slot are marked in their records
    function admission_e admission_of(slot_record record);
      if (admission_closed)
        return ADMIT_YES;
      if (record.number % 4 == 0 && record.judge_cycle >= release_cycle + MEMORY_CLEAR_CYCLES) begin
        record.admission_candidate = 1;
        admission_open_candidates = 1;
        if (record.first_cycle >= release_cycle + MEMORY_CLEAR_CYCLES + READY_SLACK_CYCLES) begin
          record.admission_last_candidate = 1;
          admission_closed = 1;
          return ADMIT_YES;
        end
      end
      return admission_open_candidates ? ADMIT_MAYBE : ADMIT_NO;
    endfunction

    function void judge();
      slot_record record = new();
      int misplaced = 0;
      bit missing;
      bit good;
      bit idle;

      record.epoch = epoch;
      record.label = word_labels[0];
      record.number = slot_number;
      record.tag = 12'(slot_number % TAG_MODULO);
      record.words = words;
      record.first_cycle = word_cycles[0];
      record.judge_cycle = word_cycles[2];
      record.first_time = word_times[0];
      record.admission = admission_of(record);

      for (int i = 1; i < 3; i++)
        if (word_valid(words[i]) && word_start(words[i]))
          misplaced++;
      missing = word_valid(words[0]) && !word_start(words[0]);
      good = word_valid(words[0]) && word_start(words[0]) && misplaced == 0;
      idle = !word_valid(words[0]) && !word_valid(words[1]) && !word_valid(words[2]);

      if (good) begin
        case (word_packet(words[0]))
          PACKET_CLUSTERS: crossing(record);
          PACKET_WRITE: write(record);
          PACKET_READ: read(record);
          default: record.kind = SLOT_RESERVED;
        endcase
      end else if (idle) begin
        record.kind = SLOT_IDLE;
      end else begin
        record.kind = SLOT_VOIDED;
        record.framing_errors = misplaced + int'(missing);
      end
      records.push_back(record);
    endfunction

    // Masking, truncation and the stubs of a good cluster slot. A word without valid carries no
    // clusters, and truncation is counted whether or not the slot is admitted.
    function void crossing(slot_record record);
      int bottom [$];
      int top [$];
      record.kind = SLOT_CLUSTERS;
      for (int w = 0; w < 3; w++) begin
        if (word_valid(words[w])) begin
          for (int i = 0; i < 2; i++) begin
            bit [11:0] field = word_bottom(words[w], i);
            if (!cluster_empty(field) && !settings.masked(0, cluster_strip(field)))
              bottom.push_back(cluster_position(field));
          end
        end
      end
      for (int w = 0; w < 3; w++) begin
        if (word_valid(words[w])) begin
          for (int i = 0; i < 3; i++) begin
            bit [11:0] field = word_top(words[w], i);
            if (!cluster_empty(field) && !settings.masked(1, cluster_strip(field))) begin
              if (top.size() < TOP_SLOTS)
                top.push_back(cluster_position(field));
              else
                record.truncated++;
            end
          end
        end
      end
      if (record.admission != ADMIT_NO) begin
        find_stubs(bottom, top, settings, record.tag, record.stubs, record.over_cap);
        apply_filter(record);
      end
    endfunction

    // The filter takes the six stubs left by the cap, with the setting of the crossing's own slot
    function void apply_filter(slot_record record);
      bit [31:0] kept [$];
      record.stub_filter = settings.stub_filter;
      foreach (record.stubs[i]) begin
        if (stub_class(record.stubs[i]) < record.stub_filter)
          record.filtered.push_back(record.stubs[i]);
        else
          kept.push_back(record.stubs[i]);
      end
      record.stubs = kept;
    endfunction

    function void write(slot_record record);
      record.kind = SLOT_WRITE;
      record.address = words[0][23:16];
      record.data = words[0][15:0];
      record.counter_access = is_counter_address(record.address);
      settings.write(record.address, record.data);
    endfunction

    function void read(slot_record record);
      record.kind = SLOT_READ;
      record.address = words[0][23:16];
      record.counter_access = is_counter_address(record.address);
      record.data = settings.read(record.address);
      record.reply = reply_word(record.address, record.data);
    endfunction
  endclass

endpackage
