package rpt_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int BANKS = 16;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int BACKENDS = 1024;
  localparam int INPUT_CREDITS = 8;
  localparam int KEY_BITS = 98;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;

  // DESCRIPTOR FIELDS
  localparam int SOURCE_ADDRESS_LSB = 0;
  localparam int DESTINATION_ADDRESS_LSB = 32;
  localparam int SOURCE_PORT_LSB = 64;
  localparam int DESTINATION_PORT_LSB = 80;
  localparam int CLASS_LSB = 96;
  localparam int FLAGS_LSB = 98;
  localparam int BACKEND_LSB = 102;
  localparam int TAG_LSB = 112;

  localparam logic [1:0] CLASS_TCP = 2'd0;      // UDP 1, other 2, reserved 3

  localparam logic [3:0] FLAG_SYN = 4'b0001;
  localparam logic [3:0] FLAG_ACK = 4'b0010;
  localparam logic [3:0] FLAG_FIN = 4'b0100;
  localparam logic [3:0] FLAG_RST = 4'b1000;

  // COUNTER STREAM
  localparam int STREAM_COUNT_LSB = 10;
  localparam int STREAM_CLEAR_BIT = 26;

  // REGISTERS
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h008;
  localparam logic [11:0] ADDRESS_AGE_PERIOD = 12'h00C;
  localparam logic [11:0] ADDRESS_FWD_LOOKUPS = 12'h010;
  localparam logic [11:0] ADDRESS_FWD_HITS = 12'h014;
  localparam logic [11:0] ADDRESS_FWD_INSERTS = 12'h018;
  localparam logic [11:0] ADDRESS_FWD_FULL = 12'h01C;
  localparam logic [11:0] ADDRESS_RET_LOOKUPS = 12'h020;
  localparam logic [11:0] ADDRESS_RET_HITS = 12'h024;
  localparam logic [11:0] ADDRESS_CLOSES = 12'h028;
  localparam logic [11:0] ADDRESS_EVICTIONS = 12'h02C;
  localparam int STATISTICS = 8;
  localparam logic [31:0] ID_VALUE = 32'h5250_5401;
  localparam logic [31:0] AGE_PERIOD_DEFAULT = 32'h0100_0000;

  // MODEL TOLERANCES
  // Port time and bank time differ by the queueing of each request, so an entry counts as
  // possibly aged a little before the scanner could really have reached it twice.
  localparam longint AGE_MARGIN = 64;
  localparam longint AGE_SLACK = 256;            // held scanner writes after aging stops
  localparam longint AGING_OFF_PERIOD = 65536;   // longer periods cannot act within a run
  localparam longint STREAM_STALENESS = 4096;    // cycles from a count change to its word
  localparam longint STREAM_MIN_DELAY = 4;       // no word reflects a request younger than this
  localparam longint STREAM_REFLECT = 8;         // a later word may reflect the request
  localparam longint RESET_WINDOW = 8;           // results may still leave after rst_n falls
  localparam longint RESULT_LIMIT = 1000;        // cycles from descriptor to result, any load

  // REGISTER TIMING
  localparam int START_UP_LIMIT = 325;           // cycles from rst_n rising to ready
  localparam int ACCESS_WAITS_MIN = 4;           // core-side access with the handshake free
  localparam int ACCESS_WAITS_MAX = 5;
  localparam int ACCESS_ROUNDS = 200;

  typedef enum int {
    KIND_LOOKUP,
    KIND_OPEN,
    KIND_CLOSE
  } kind_t;

  // ACTIVE and IDLE look the same at the ports
  typedef enum int {
    ENTRY_PRESENT,
    ENTRY_CLOSING
  } entry_state_t;

  typedef enum int {
    PRESENCE_SURE,
    PRESENCE_MAYBE,
    PRESENCE_GONE
  } presence_t;

  typedef struct {
    logic [19:0] signature;
    logic [9:0] backend;
    entry_state_t state;
    longint touched;                             // port time it was last made ACTIVE
    longint closed;                              // port time it became CLOSING
    logic [127:0] descriptor;                    // a descriptor of the flow, for probes
  } entry_t;

  typedef struct {
    logic hit;
    logic is_new;
    logic full;
    logic closed;
    logic [9:0] backend;
    logic [15:0] tag;
  } result_t;

  typedef struct {
    longint earliest;                            // not in a word sent before this port time
    longint latest;                              // in every word sent STREAM_STALENESS after it
    int delta;
  } count_event_t;

  typedef struct {
    longint sent;
    int backend;
    int count;
  } stream_word_t;

  // DESCRIPTORS
  function automatic logic [127:0] make_descriptor(
    input logic [31:0] source_address,
    input logic [15:0] source_port,
    input logic [31:0] destination_address,
    input logic [15:0] destination_port,
    input logic [1:0] class_code,
    input logic [3:0] flags,
    input logic [9:0] backend
  );
    logic [127:0] descriptor;
    descriptor = '0;
    descriptor[SOURCE_ADDRESS_LSB +: 32] = source_address;
    descriptor[DESTINATION_ADDRESS_LSB +: 32] = destination_address;
    descriptor[SOURCE_PORT_LSB +: 16] = source_port;
    descriptor[DESTINATION_PORT_LSB +: 16] = destination_port;
    descriptor[CLASS_LSB +: 2] = class_code;
    descriptor[FLAGS_LSB +: 4] = flags;
    descriptor[BACKEND_LSB +: 10] = backend;
    return descriptor;
  endfunction

  function automatic logic [127:0] with_flags(input logic [127:0] descriptor, input logic [3:0] flags);
    descriptor[FLAGS_LSB +: 4] = flags;
    return descriptor;
  endfunction

  function automatic logic [127:0] with_tag(input logic [127:0] descriptor, input logic [15:0] tag);
    descriptor[TAG_LSB +: 16] = tag;
    return descriptor;
  endfunction

  // KEY AND HASH
  function automatic logic [KEY_BITS-1:0] flow_key(input logic [127:0] descriptor);
    logic [47:0] endpoint_a;
    logic [47:0] endpoint_b;
    logic [1:0] class_code;
    endpoint_a = {descriptor[SOURCE_ADDRESS_LSB +: 32], descriptor[SOURCE_PORT_LSB +: 16]};
    endpoint_b = {descriptor[DESTINATION_ADDRESS_LSB +: 32], descriptor[DESTINATION_PORT_LSB +: 16]};
    class_code = descriptor[CLASS_LSB +: 2];
    if (endpoint_b < endpoint_a)
      return {endpoint_b, endpoint_a, class_code};
    return {endpoint_a, endpoint_b, class_code};
  endfunction

  function automatic logic [31:0] flow_hash(input logic [KEY_BITS-1:0] key);
    logic [31:0] remainder;
    logic top;
    remainder = 32'h0;
    for (int position = KEY_BITS - 1; position >= 0; position--) begin
      top = remainder[31];
      remainder = remainder << 1;
      if (top != key[position])
        remainder = remainder ^ CRC_POLYNOMIAL;
    end
    return remainder;
  endfunction

  function automatic int hash_bank(input logic [31:0] hash);
    return int'(hash[3:0]);
  endfunction

  function automatic int hash_bucket(input logic [31:0] hash);
    return int'(hash[11:4]);
  endfunction

  function automatic logic [19:0] hash_signature(input logic [31:0] hash);
    return hash[31:12];
  endfunction

  // Table position as bank * 256 + bucket
  function automatic int descriptor_slot(input logic [127:0] descriptor);
    logic [31:0] hash;
    hash = flow_hash(flow_key(descriptor));
    return hash_bank(hash) * BUCKETS + hash_bucket(hash);
  endfunction

  function automatic kind_t descriptor_kind(input int direction, input logic [127:0] descriptor);
    logic [3:0] flags;
    flags = descriptor[FLAGS_LSB +: 4];
    if (descriptor[CLASS_LSB +: 2] != CLASS_TCP)
      return KIND_LOOKUP;
    if ((flags & (FLAG_FIN | FLAG_RST)) != 4'b0)
      return KIND_CLOSE;
    if (direction == 0 && flags == FLAG_SYN)
      return KIND_OPEN;
    return KIND_LOOKUP;
  endfunction

  function automatic string result_text(input result_t result, input int direction);
    if (direction == 0)
      return $sformatf("tag %04h backend %0d hit %0d new %0d full %0d",
                       result.tag, result.backend, result.hit, result.is_new, result.full);
    return $sformatf("tag %04h backend %0d hit %0d new %0d full %0d closed %0d",
                     result.tag, result.backend, result.hit, result.is_new, result.full, result.closed);
  endfunction

  // ACCEPTED DESCRIPTOR
  class request;
    longint port_time;
    int direction;                               // 0 forward, 1 return
    logic [127:0] descriptor;
    kind_t kind;
    int bank;
    int slot;                                    // bank * 256 + bucket
    logic [19:0] signature;
    logic [15:0] tag;
    logic [9:0] miss_backend;
    bit observed;
    longint result_time;
    result_t result;

    function new(input longint port_time, input int direction, input logic [127:0] descriptor);
      logic [31:0] hash;
      this.port_time = port_time;
      this.direction = direction;
      this.descriptor = descriptor;
      kind = descriptor_kind(direction, descriptor);
      hash = flow_hash(flow_key(descriptor));
      bank = hash_bank(hash);
      slot = bank * BUCKETS + hash_bucket(hash);
      signature = hash_signature(hash);
      tag = descriptor[TAG_LSB +: 16];
      miss_backend = (direction == 0) ? descriptor[BACKEND_LSB +: 10] : 10'd0;
      observed = 1'b0;
    endfunction
  endclass

  // REFERENCE MODEL
  class rpt_model;

    int errors;
    int error_limit = 30;

    // table, one list of flows per bank and bucket
    entry_t buckets [BANKS * BUCKETS][$];

    // scanner window
    longint age_period;                          // smallest period that may have acted, 0 = none
    longint age_from;
    longint age_until;
    bit strict_aging;

    // requests in port-time order, forward first on a tie
    request pending [$];
    request forward_tags [int];
    request return_tags [int];
    longint largest_latency [2][BANKS];

    // counts and the counter stream
    int count [BACKENDS];
    int base [BACKENDS];
    int present [BACKENDS];
    count_event_t events [BACKENDS][$];
    stream_word_t words [$];
    int last_word [BACKENDS];
    longint last_word_time [BACKENDS];
    longint last_event_time [BACKENDS];
    longint unsent_since [BACKENDS];
    bit unsent [BACKENDS];
    bit expect_clear;
    int stream_checked;

    // probes for the end of a run
    logic [127:0] probes [$];

    // outcomes seen, for the run summary
    int hits;
    int misses;
    int inserts;
    int fulls;
    int reopens;
    int closes;
    int aged;
    int dropped;
    longint dropped_latest;                      // cycles after rst_n fell

    // statistics
    int unsigned statistic [STATISTICS];

    // reset window
    bit resetting;
    longint reset_started;

    function new();
      errors = 0;
      hits = 0;
      misses = 0;
      inserts = 0;
      fulls = 0;
      reopens = 0;
      closes = 0;
      aged = 0;
      dropped = 0;
      dropped_latest = 0;
      age_period = 0;
      age_from = 0;
      age_until = 0;
      strict_aging = 1'b0;
      clear_all(0);
      expect_clear = 1'b1;
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR %0t ns: %s", $time, message);
      if (errors == error_limit)
        $display("ERROR further errors not printed");
    endfunction

    // CORE RESET
    function void clear_all(input longint now);
      foreach (buckets[index])
        buckets[index].delete();
      pending.delete();
      forward_tags.delete();
      return_tags.delete();
      for (int backend = 0; backend < BACKENDS; backend++) begin
        count[backend] = 0;
        base[backend] = 0;
        present[backend] = 0;
        events[backend].delete();
        last_word[backend] = 0;
        last_word_time[backend] = now;
        last_event_time[backend] = now;
        unsent[backend] = 1'b0;
      end
      words.delete();
      for (int index = 0; index < STATISTICS; index++)
        statistic[index] = 0;
      if (age_period != 0) begin
        age_from = now;
        if (age_until < now)
          age_period = 0;
      end
    endfunction

    function void core_reset_start(input longint now);
      resetting = 1'b1;
      reset_started = now;
      expect_clear = 1'b1;
    endfunction

    // Called every cycle. Descriptors still in flight at the end of the window are dropped.
    function void reset_tick(input longint now);
      if (resetting && now >= reset_started + RESET_WINDOW) begin
        resetting = 1'b0;
        clear_all(now);
      end
    endfunction

    // SCANNER WINDOW
    // A period of 0 or one too long to act within a run counts as aging off.
    function void aging_on(input longint now, input longint period);
      if (period == 0 || period >= AGING_OFF_PERIOD) begin
        aging_off(now);
        return;
      end
      if (age_period == 0 || age_until < now) begin
        age_period = period;
        age_from = now;
      end
      else if (period < age_period)
        age_period = period;
      age_until = 64'h3fff_ffff_ffff_ffff;
    endfunction

    function void aging_off(input longint now);
      if (age_period != 0 && age_until > now)
        age_until = now;
    endfunction

    function bit aging_possible();
      return age_period != 0;
    endfunction

    function presence_t entry_presence(input entry_t entry, input longint now);
      longint start;
      longint stop;
      longint idle;
      if (age_period == 0)
        return PRESENCE_SURE;
      start = (entry.state == ENTRY_CLOSING) ? entry.closed : entry.touched;
      if (start < age_from)
        start = age_from;
      stop = now;
      if (stop > age_until + AGE_SLACK)
        stop = age_until + AGE_SLACK;
      idle = stop - start;
      if (entry.state == ENTRY_CLOSING) begin
        if (strict_aging && now <= age_until && idle > 2 * 256 * age_period + 512)
          return PRESENCE_GONE;
        return (idle > 0) ? PRESENCE_MAYBE : PRESENCE_SURE;
      end
      if (strict_aging && now <= age_until && idle > 3 * 256 * age_period + 512)
        return PRESENCE_GONE;
      return (idle > 256 * age_period - AGE_MARGIN) ? PRESENCE_MAYBE : PRESENCE_SURE;
    endfunction

    // COUNTS
    function void count_event(input int backend, input int delta, input longint earliest, input longint latest);
      count_event_t item;
      item.earliest = earliest;
      item.latest = latest;
      item.delta = delta;
      events[backend].push_back(item);
      count[backend] += delta;
      if (count[backend] < 0 || count[backend] > 16384)
        fail($sformatf("model count of backend %0d out of range (%0d)", backend, count[backend]));
      if (earliest == latest) begin
        last_event_time[backend] = latest;
        if (!unsent[backend] && last_word_time[backend] < latest + STREAM_REFLECT) begin
          unsent[backend] = 1'b1;
          unsent_since[backend] = latest;
        end
      end
    endfunction

    function void remove_entry(input int slot, input int way, input longint now);
      entry_t entry;
      entry = buckets[slot][way];
      if (entry.state == ENTRY_PRESENT) begin
        present[entry.backend]--;
        count_event(int'(entry.backend), -1, entry.touched + 256 * age_period - AGE_MARGIN, now);
        statistic[7]++;
      end
      buckets[slot].delete(way);
    endfunction

    // REQUESTS
    function bit tag_busy(input logic [15:0] tag);
      return forward_tags.exists(int'(tag)) || return_tags.exists(int'(tag));
    endfunction

    function void accept(input longint now, input int direction, input logic [127:0] descriptor);
      request item;
      item = new(now, direction, descriptor);
      if (tag_busy(item.tag))
        fail($sformatf("bench reused outstanding tag %04h", item.tag));
      pending.push_back(item);
      if (direction == 0)
        forward_tags[int'(item.tag)] = item;
      else
        return_tags[int'(item.tag)] = item;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction

    // Port time up to which every request has been judged
    function longint judged_until(input longint now);
      if (pending.size() == 0)
        return now;
      return pending[0].port_time;
    endfunction

    function void observe(input longint now, input int direction, input result_t result);
      request item;
      if (direction == 0) begin
        statistic[0]++;
        if (result.hit)
          statistic[1]++;
        if (result.is_new)
          statistic[2]++;
        if (result.full)
          statistic[3]++;
      end
      else begin
        statistic[4]++;
        if (result.hit)
          statistic[5]++;
      end
      if (direction == 0 && forward_tags.exists(int'(result.tag)))
        item = forward_tags[int'(result.tag)];
      else if (direction == 1 && return_tags.exists(int'(result.tag)))
        item = return_tags[int'(result.tag)];
      else begin
        fail($sformatf("%s result with no outstanding descriptor: %s",
                       direction != 0 ? "return" : "forward", result_text(result, direction)));
        return;
      end
      if (direction == 0)
        forward_tags.delete(int'(result.tag));
      else
        return_tags.delete(int'(result.tag));
      item.observed = 1'b1;
      item.result = result;
      item.result_time = now;
      if (now - item.port_time > largest_latency[direction][item.bank])
        largest_latency[direction][item.bank] = now - item.port_time;
      if (now - item.port_time > RESULT_LIMIT)
        fail($sformatf("result for tag %04h took %0d cycles", item.tag, now - item.port_time));

      // Results that leave while the core reset takes hold are dropped unjudged.
      if (resetting) begin
        dropped++;
        if (now - reset_started > dropped_latest)
          dropped_latest = now - reset_started;
        foreach (pending[index])
          if (pending[index] == item) begin
            pending.delete(index);
            break;
          end
        return;
      end
      while (pending.size() != 0 && pending[0].observed) begin
        judge(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    function int find_way(input int slot, input logic [19:0] signature);
      foreach (buckets[slot][way])
        if (buckets[slot][way].signature == signature)
          return way;
      return -1;
    endfunction

    function void judge(input request item);
      result_t expected;
      result_t seen;
      int way;
      int slot;
      int certain;
      int possible;
      presence_t presence;
      entry_t entry;
      string context_text;
      bit ok;

      slot = item.slot;
      seen = item.result;
      way = find_way(slot, item.signature);
      context_text = $sformatf("%s %s port time %0d bank %0d bucket %0d signature %05h: got %s",
                               item.direction != 0 ? "return" : "forward",
                               item.kind == KIND_OPEN ? "open" : item.kind == KIND_CLOSE ? "close" : "lookup",
                               item.port_time, item.bank, slot % 256, item.signature,
                               result_text(seen, item.direction));

      if (item.direction == 1 && (seen.is_new || seen.full))
        fail({"return status with new or full set, ", context_text});
      if (item.direction == 0 && seen.closed)
        fail({"bench error: forward result with closed set, ", context_text});

      // Flow found
      if (way >= 0) begin
        entry = buckets[slot][way];
        presence = entry_presence(entry, item.port_time);
        if (seen.hit) begin
          if (presence == PRESENCE_GONE)
            fail({"hit on an entry idle beyond the aging bound, ", context_text});
          expected.hit = 1'b1;
          expected.is_new = 1'b0;
          expected.full = 1'b0;
          expected.backend = entry.backend;
          expected.closed = item.direction == 1 && item.kind == KIND_CLOSE && entry.state == ENTRY_PRESENT;
          if (seen.backend != expected.backend || seen.is_new || seen.full || seen.closed != expected.closed)
            fail($sformatf("%s, expected %s", context_text, result_text(expected, item.direction)));
          hits++;
          case (item.kind)
            KIND_LOOKUP: begin
              if (entry.state == ENTRY_PRESENT)
                buckets[slot][way].touched = item.port_time;
            end
            KIND_OPEN: begin
              if (entry.state == ENTRY_CLOSING) begin
                count_event(int'(entry.backend), 1, item.port_time, item.port_time);
                present[entry.backend]++;
                reopens++;
              end
              buckets[slot][way].state = ENTRY_PRESENT;
              buckets[slot][way].touched = item.port_time;
            end
            KIND_CLOSE: begin
              if (entry.state == ENTRY_PRESENT) begin
                count_event(int'(entry.backend), -1, item.port_time, item.port_time);
                present[entry.backend]--;
                statistic[6]++;
                closes++;
                buckets[slot][way].state = ENTRY_CLOSING;
                buckets[slot][way].closed = item.port_time;
              end
            end
            default: ;
          endcase
          return;
        end
        if (presence == PRESENCE_SURE)
          fail({"miss on a flow that is in the table, ", context_text});
        remove_entry(slot, way, item.port_time);
        aged++;
      end

      // Flow absent
      if (seen.hit)
        fail({"hit on a flow that is not in the table, ", context_text});
      misses++;
      if (item.kind != KIND_OPEN) begin
        if (seen.backend != item.miss_backend || seen.is_new || seen.full || seen.closed)
          fail($sformatf("%s, expected a miss with backend %0d", context_text, item.miss_backend));
        return;
      end
      certain = 0;
      possible = 0;
      foreach (buckets[slot][index]) begin
        presence = entry_presence(buckets[slot][index], item.port_time);
        if (presence == PRESENCE_SURE)
          certain++;
        if (presence != PRESENCE_GONE)
          possible++;
      end
      if (seen.backend != item.miss_backend)
        fail($sformatf("%s, expected backend %0d", context_text, item.miss_backend));
      ok = (seen.is_new && !seen.full && certain < WAYS) || (seen.full && !seen.is_new && possible >= WAYS);
      if (!ok)
        fail($sformatf("%s, bucket holds %0d flows for sure and %0d possibly", context_text, certain, possible));
      if (seen.full)
        fulls++;
      if (seen.is_new) begin
        inserts++;
        entry.signature = item.signature;
        entry.backend = item.miss_backend;
        entry.state = ENTRY_PRESENT;
        entry.touched = item.port_time;
        entry.closed = 0;
        entry.descriptor = item.descriptor;
        buckets[slot].push_back(entry);
        present[entry.backend]++;
        count_event(int'(entry.backend), 1, item.port_time, item.port_time);
      end
    endfunction

    // Flows whose presence the ports have not settled yet
    function void collect_uncertain(input longint now, input bit closing_too);
      probes.delete();
      foreach (buckets[slot])
        foreach (buckets[slot][way])
          if (entry_presence(buckets[slot][way], now) != PRESENCE_SURE
              && (closing_too || buckets[slot][way].state == ENTRY_PRESENT))
            probes.push_back(buckets[slot][way].descriptor);
    endfunction

    function void collect_all();
      probes.delete();
      foreach (buckets[slot])
        foreach (buckets[slot][way])
          probes.push_back(buckets[slot][way].descriptor);
    endfunction

    function int flows_in_table();
      int total;
      total = 0;
      foreach (buckets[slot])
        total += buckets[slot].size();
      return total;
    endfunction

    // COUNTER STREAM
    function void stream_word(input longint now, input logic [31:0] word);
      stream_word_t item;
      int backend;
      backend = int'(word[9:0]);
      if (word[31:27] != 5'b0)
        fail($sformatf("counter word %08h has reserved bits set", word));
      if (word[STREAM_CLEAR_BIT]) begin
        if (word != 32'h0400_0000)
          fail($sformatf("clear word %08h is not exactly the clear flag", word));
        if (!expect_clear)
          fail("clear word without a core reset");
        if (resetting)
          fail("clear word while the core reset is still taking hold");
        expect_clear = 1'b0;
        return;
      end
      if (resetting)
        return;
      if (expect_clear) begin
        fail($sformatf("counter word %08h before the clear word", word));
        return;
      end
      item.sent = now;
      item.backend = backend;
      item.count = int'(word[STREAM_COUNT_LSB +: 16]);
      words.push_back(item);
      last_word[backend] = item.count;
      last_word_time[backend] = now;
      if (unsent[backend] && now >= unsent_since[backend] + STREAM_REFLECT) begin
        unsent[backend] = 1'b0;
        if (last_event_time[backend] + STREAM_REFLECT > now) begin
          unsent[backend] = 1'b1;
          unsent_since[backend] = last_event_time[backend];
        end
      end
    endfunction

    // A word is judged once every request older than it has been judged. Its count must
    // lie between the counts that the events around it allow.
    function void check_words(input longint now);
      longint limit;
      limit = judged_until(now);
      while (words.size() != 0 && words[0].sent < limit - 1) begin
        check_word(words[0]);
        void'(words.pop_front());
      end
      // A change that was undone before it was sent owes no word. With aging on, the tracker may
      // have evicted entries that the model still holds, so its count may be lower by those.
      if (now % 64 == 0)
        for (int backend = 0; backend < BACKENDS; backend++) begin
          if (unsent[backend] && count[backend] == last_word[backend])
            unsent[backend] = 1'b0;
          if (unsent[backend] && age_period != 0 && last_word[backend] < count[backend]
              && last_word[backend] >= count[backend] - present[backend])
            unsent[backend] = 1'b0;
          if (unsent[backend] && now - unsent_since[backend] > STREAM_STALENESS) begin
            fail($sformatf("counter stream: backend %0d changed at %0d and not sent by %0d",
                           backend, unsent_since[backend], now));
            unsent[backend] = 1'b0;
          end
        end
    endfunction

    function void check_word(input stream_word_t word);
      int backend;
      int lowest;
      int highest;
      backend = word.backend;
      while (events[backend].size() != 0 && events[backend][0].latest < word.sent - STREAM_STALENESS) begin
        base[backend] += events[backend][0].delta;
        void'(events[backend].pop_front());
      end
      lowest = base[backend];
      highest = base[backend];
      foreach (events[backend][index])
        if (events[backend][index].earliest <= word.sent - STREAM_MIN_DELAY) begin
          if (events[backend][index].delta > 0)
            highest += events[backend][index].delta;
          else
            lowest += events[backend][index].delta;
        end
      if (age_period != 0)
        lowest -= present[backend];
      stream_checked++;
      if (word.count < lowest || word.count > highest)
        fail($sformatf("counter word at %0d: backend %0d count %0d, the count was within %0d..%0d",
                       word.sent, backend, word.count, lowest, highest));
    endfunction

    function bit counts_settled();
      for (int backend = 0; backend < BACKENDS; backend++)
        if (last_word[backend] != count[backend])
          return 1'b0;
      return 1'b1;
    endfunction

    function void check_counts();
      int shown;
      shown = 0;
      for (int backend = 0; backend < BACKENDS; backend++)
        if (last_word[backend] != count[backend]) begin
          if (shown < 8)
            fail($sformatf("counter stream: last word of backend %0d is %0d, model count %0d",
                           backend, last_word[backend], count[backend]));
          shown++;
        end
      if (shown > 8)
        fail($sformatf("counter stream: %0d backends differ in all", shown));
    endfunction

  endclass

endpackage
