// Testbench state and reference model

package pcm_tb_pkg;

  import pcm_pkg::*;

  // Host request and its record in the reference model
  typedef struct {
    bit                       write;
    bit [ADDR_BITS-1:0]       address;
    bit [HOST_TAG_BITS-1:0]   tag;
    bit [DATA_BITS-1:0]       data;
    bit [BE_BITS-1:0]         be;
  } host_request_t;

  typedef struct {
    bit                       write;
    bit [ADDR_BITS-1:0]       address;
    bit [DATA_BITS-1:0]       data;
    bit [BE_BITS-1:0]         be;
    bit                       refused;
    bit                       ambiguous;
    bit                       outstanding;
    int                       copies;
    int                       accepted_copies;
    int                       dram_commands;
    longint                   accept_cycle;
    longint                   east_cycle;
    longint                   read_data_cycle;
    longint                   completion_cycle;
  } request_record_t;

  typedef struct {
    bit                       write;
    bit [31:0]                address;
    bit [31:0]                data;
  } ahb_request_t;

  typedef struct {
    bit                       aborted;
    bit                       response;
    bit [31:0]                data;
    int                       wait_states;
  } ahb_result_t;

  // Time and run settings
  longint cycle = 0;
  real    period_ns = 1.0;
  int     error_count = 0;
  int     error_limit = 20;
  bit     stopping = 0;
  bit     verbose = 0;

  // Traffic and model knobs, in percent or cycles
  int host_gap_percent = 0;
  int cpl_ready_percent = 100;
  int dram_cmd_ready_percent = 100;
  int dram_latency_min = 6;
  int dram_latency_max = 6;
  int flash_cmd_ready_percent = 100;
  int flash_latency_min = 40;
  int flash_latency_max = 40;
  bit dram_stall = 0;
  bit flash_stall = 0;
  bit cpl_stall = 0;
  bit misbehave = 0;

  // Core reset and enable as the bench expects them
  bit core_in_reset = 1;
  bit expected_epoch = 0;
  bit expect_enable = 1;
  bit enable_uncertain = 0;
  longint last_served_accept = -1;
  longint first_refused_accept = -1;
  longint first_ready_cycle = -1;
  longint first_accept_cycle = -1;

  // Counters for the run summary and for the tests
  longint requests_accepted = 0;
  longint completions_seen = 0;
  longint dram_commands_seen = 0;
  longint fetches_seen = 0;
  longint evictions_seen = 0;
  int     reads_compared = 0;
  int     dram_commands_checked = 0;
  int     stale_delivered = 0;
  int     abandoned_requests = 0;
  int     host_busy = 0;
  int     dram_busy = 0;
  int     flash_busy = 0;

  // Host side queues and records
  host_request_t   host_queue[$];
  request_record_t records[int];
  int              outstanding_total = 0;
  int              next_tag = 0;

  // AHB master queues
  ahb_request_t ahb_queue[$];
  ahb_result_t  ahb_results[$];

  // Memories: DRAM lines by {frame, line}, NAND and host lines by line address
  bit [DATA_BITS-1:0] dram_store[bit [DRAM_ADDR_BITS-1:0]];
  bit [DATA_BITS-1:0] nand_store[bit [ADDR_BITS-1:0]];
  bit [DATA_BITS-1:0] host_memory[bit [ADDR_BITS-1:0]];

  // Frame and flash state for the ordering checks
  bit [PAGE_BITS-1:0] frame_page[1 << FRAME_BITS];
  bit                 frame_valid[1 << FRAME_BITS];
  int                 page_frame[bit [PAGE_BITS-1:0]];
  int                 frame_busy[1 << FRAME_BITS];
  int                 fetch_outstanding[bit [PAGE_BITS-1:0]];
  int                 evict_outstanding[bit [PAGE_BITS-1:0]];
  bit                 entry_busy[SLICES][1 << ENTRY_BITS];
  int                 fetch_count[bit [PAGE_BITS-1:0]];
  int                 evict_count[bit [PAGE_BITS-1:0]];
  bit                 flash_hold[bit [PAGE_BITS-1:0]];
  bit [FLASH_BITS-1:0] last_fetch_word[bit [PAGE_BITS-1:0]];
  bit [FLASH_BITS-1:0] last_evict_word[bit [PAGE_BITS-1:0]];

  // Random numbers from the bench's own generator, so that a seed repeats a run
  bit [63:0] random_state = 64'h0123_4567_89ab_cdef;

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value + 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic void seed_random(int seed);
    random_state = mix64(64'(seed) ^ 64'h5043_4d5f_5345_4544);
  endfunction

  function automatic bit [63:0] random64();
    random_state = random_state + 64'h9e37_79b9_7f4a_7c15;
    return mix64(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [DATA_BITS-1:0] random_line();
    bit [DATA_BITS-1:0] value;
    for (int i = 0; i < DATA_BITS / 64; i++) begin
      value[i*64 +: 64] = random64();
    end
    return value;
  endfunction

  // Error reporting
  function automatic void report_error(string text);
    if (stopping) begin
      return;
    end
    error_count++;
    $display("pcm_tb: ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("pcm_tb: cycle %0d: %s", cycle, text);
  endfunction

  // Address fields
  function automatic bit [PAGE_BITS-1:0] make_page(int slice, int set, int tag);
    bit [PAGE_BITS-1:0] page;
    page[1:0] = 2'(slice);
    page[10:2] = 9'(set);
    page[32:11] = 22'(tag);
    return page;
  endfunction

  function automatic bit [ADDR_BITS-1:0] line_address(bit [PAGE_BITS-1:0] page, int line);
    return {page, 6'(line)};
  endfunction

  function automatic string page_text(bit [PAGE_BITS-1:0] page);
    return $sformatf("page %0d.%0d.%0d", page[1:0], page[10:2], page[32:11]);
  endfunction

  // NAND content before any eviction, a fixed function of page and line
  function automatic bit [DATA_BITS-1:0] nand_pattern(bit [ADDR_BITS-1:0] address);
    bit [DATA_BITS-1:0] value;
    for (int i = 0; i < DATA_BITS / 64; i++) begin
      value[i*64 +: 64] = mix64({22'h15a5a, address, 3'(i)});
    end
    return value;
  endfunction

  // DRAM content of a line never written, recognizable when read by mistake
  function automatic bit [DATA_BITS-1:0] dram_pattern(bit [DRAM_ADDR_BITS-1:0] address);
    bit [DATA_BITS-1:0] value;
    for (int i = 0; i < DATA_BITS / 64; i++) begin
      value[i*64 +: 64] = {32'hdead_0bad, 9'd0, address, 3'(i)};
    end
    return value;
  endfunction

  function automatic bit [DATA_BITS-1:0] merge_bytes(bit [DATA_BITS-1:0] old_data, bit [DATA_BITS-1:0] new_data,
                                                     bit [BE_BITS-1:0] be);
    bit [DATA_BITS-1:0] value = old_data;
    for (int i = 0; i < BE_BITS; i++) begin
      if (be[i]) begin
        value[i*8 +: 8] = new_data[i*8 +: 8];
      end
    end
    return value;
  endfunction

  function automatic bit [DATA_BITS-1:0] nand_line(bit [ADDR_BITS-1:0] address);
    if (nand_store.exists(address)) begin
      return nand_store[address];
    end
    return nand_pattern(address);
  endfunction

  function automatic bit [DATA_BITS-1:0] dram_line(bit [DRAM_ADDR_BITS-1:0] address);
    if (dram_store.exists(address)) begin
      return dram_store[address];
    end
    return dram_pattern(address);
  endfunction

  function automatic bit [DATA_BITS-1:0] expected_line(bit [ADDR_BITS-1:0] address);
    if (host_memory.exists(address)) begin
      return host_memory[address];
    end
    return nand_line(address);
  endfunction

  function automatic string byte_difference(bit [DATA_BITS-1:0] seen, bit [DATA_BITS-1:0] expected);
    int first = -1;
    int count = 0;
    for (int i = 0; i < BE_BITS; i++) begin
      if (seen[i*8 +: 8] != expected[i*8 +: 8]) begin
        if (first < 0) begin
          first = i;
        end
        count++;
      end
    end
    if (first < 0) begin
      return "no difference";
    end
    return $sformatf("%0d bytes differ, first byte %0d is %h, expected %h", count, first,
                     seen[first*8 +: 8], expected[first*8 +: 8]);
  endfunction

  // Queue a host request under a fresh tag
  function automatic int host_send(bit write, bit [ADDR_BITS-1:0] address, bit [DATA_BITS-1:0] data,
                                   bit [BE_BITS-1:0] be);
    host_request_t request;
    int tag = next_tag;
    while (records.exists(tag) && records[tag].outstanding) begin
      tag = (tag + 1) % (1 << HOST_TAG_BITS);
    end
    next_tag = (tag + 1) % (1 << HOST_TAG_BITS);
    request.write = write;
    request.address = address;
    request.tag = HOST_TAG_BITS'(tag);
    request.data = write ? data : '0;
    request.be = write ? be : '0;
    host_queue.push_back(request);
    return tag;
  endfunction

  // Queue a request under a tag that may still be outstanding
  function automatic void host_send_tagged(bit write, bit [ADDR_BITS-1:0] address, bit [DATA_BITS-1:0] data,
                                           bit [BE_BITS-1:0] be, int tag);
    host_request_t request;
    request.write = write;
    request.address = address;
    request.tag = HOST_TAG_BITS'(tag);
    request.data = write ? data : '0;
    request.be = write ? be : '0;
    host_queue.push_back(request);
  endfunction

  function automatic int send_read(bit [PAGE_BITS-1:0] page, int line);
    return host_send(1'b0, line_address(page, line), '0, '0);
  endfunction

  function automatic int send_write(bit [PAGE_BITS-1:0] page, int line, bit [BE_BITS-1:0] be);
    return host_send(1'b1, line_address(page, line), random_line(), be);
  endfunction

  function automatic bit [BE_BITS-1:0] random_be();
    case (random_range(0, 3))
      0: return '1;
      1: return BE_BITS'(64'hff) << (8 * random_range(0, 7));
      2: return random64();
      default: return BE_BITS'(1) << random_range(0, 63);
    endcase
  endfunction

  // Reference model: request accepted on the west edge
  function automatic void host_accept(host_request_t request);
    request_record_t record;
    int tag = int'(request.tag);

    // Take a second request under an outstanding tag only where both outcomes are the same
    if (records.exists(tag) && records[tag].outstanding) begin
      if (records[tag].write == request.write && records[tag].address == request.address &&
          records[tag].refused == !expect_enable && !enable_uncertain &&
          (request.write ? request.be == '1 && records[tag].be == '1 : records[tag].data == expected_line(request.address))) begin
        records[tag].copies++;
        records[tag].accepted_copies++;
        outstanding_total++;
        requests_accepted++;
        if (request.write && expect_enable) begin
          host_memory[request.address] = request.data;
          records[tag].data = request.data;
        end
        return;
      end
      report_error($sformatf("tag %0d accepted while still outstanding", tag));
    end
    record.write = request.write;
    record.address = request.address;
    record.be = request.be;
    record.refused = !expect_enable;
    record.ambiguous = enable_uncertain;
    record.outstanding = 1;
    record.copies = 1;
    record.accepted_copies = 1;
    record.dram_commands = 0;
    record.accept_cycle = cycle;
    record.east_cycle = -1;
    record.read_data_cycle = -1;
    record.completion_cycle = -1;
    if (!expect_enable) begin
      record.data = '0;
    end else if (request.write) begin
      record.data = request.data;
      if (!enable_uncertain) begin
        host_memory[request.address] = merge_bytes(expected_line(request.address), request.data, request.be);
      end
    end else begin
      record.data = expected_line(request.address);
    end
    records[tag] = record;
    outstanding_total++;
    requests_accepted++;
    if (verbose) begin
      note($sformatf("accept tag %0d %s %h", tag, request.write ? "write" : "read", request.address));
    end
  endfunction

  // Reference model: completion on the west edge
  function automatic void host_completion(bit write, bit [HOST_TAG_BITS-1:0] tag, bit [DATA_BITS-1:0] data,
                                          bit status);
    int key = int'(tag);
    if (!records.exists(key) || !records[key].outstanding) begin
      report_error($sformatf("completion of tag %0d, which is not outstanding", key));
      return;
    end
    if (records[key].write != write) begin
      report_error($sformatf("completion of tag %0d has write %0d, the request had %0d", key, write,
                             records[key].write));
    end
    // Settle a request accepted while ENABLE was changing by its status, which must not go back to 0
    if (records[key].ambiguous) begin
      records[key].refused = status;
      if (status) begin
        if (records[key].dram_commands != 0) begin
          report_error($sformatf("tag %0d completed as refused after it reached DRAM", key));
        end
        if (first_refused_accept < 0 || records[key].accept_cycle < first_refused_accept) begin
          first_refused_accept = records[key].accept_cycle;
        end
        if (!write) begin
          records[key].data = '0;
        end
      end else begin
        if (records[key].accept_cycle > last_served_accept) begin
          last_served_accept = records[key].accept_cycle;
        end
        if (write) begin
          host_memory[records[key].address] = merge_bytes(expected_line(records[key].address), records[key].data,
                                                          records[key].be);
        end
      end
      if (first_refused_accept >= 0 && last_served_accept > first_refused_accept) begin
        report_error($sformatf("request accepted in cycle %0d served after one accepted in cycle %0d was refused",
                               last_served_accept, first_refused_accept));
      end
    end
    if (status != records[key].refused) begin
      report_error($sformatf("completion of tag %0d has status %0d, expected %0d", key, status,
                             records[key].refused));
    end
    if (write && data != '0) begin
      report_error($sformatf("write completion of tag %0d carries nonzero data", key));
    end
    if (!write) begin
      reads_compared++;
    end
    if (!write && data != records[key].data) begin
      report_error($sformatf("read of %h (tag %0d): %s", records[key].address, key,
                             byte_difference(data, records[key].data)));
    end
    records[key].copies--;
    records[key].outstanding = records[key].copies != 0;
    outstanding_total--;
    completions_seen++;
    if (verbose) begin
      note($sformatf("complete tag %0d", key));
    end
  endfunction

  function automatic int outstanding_count();
    return outstanding_total;
  endfunction

  // Ordering and address checks on a DRAM command accepted on the east edge
  function automatic void dram_command(bit write, bit [DRAM_ADDR_BITS-1:0] address, bit [DRAM_TAG_BITS-1:0] tag,
                                       bit [BE_BITS-1:0] be);
    int frame = int'(address[19:6]);
    int key = int'(tag[15:0]);
    dram_commands_seen++;
    if (tag[16] != expected_epoch) begin
      report_error($sformatf("DRAM command tag %h has epoch %0d, expected %0d", tag, tag[16], expected_epoch));
    end
    if (frame_busy[frame] != 0) begin
      report_error($sformatf("DRAM command to frame %0d (tag %0d) while a flash command on it is outstanding",
                             frame, key));
    end
    if (!frame_valid[frame]) begin
      report_error($sformatf("DRAM command to frame %0d (tag %0d), which holds no fetched page", frame, key));
    end
    if (!records.exists(key)) begin
      report_error($sformatf("DRAM command with tag %0d, which no request had", key));
      return;
    end
    if (records[key].refused) begin
      report_error($sformatf("DRAM command for tag %0d, which was refused", key));
    end
    dram_commands_checked++;
    if (records[key].write != write) begin
      report_error($sformatf("DRAM command write %0d for tag %0d, whose request had %0d", write, key,
                             records[key].write));
    end
    if (records[key].address[5:0] != address[5:0] ||
        (frame_valid[frame] && records[key].address[38:6] != frame_page[frame])) begin
      report_error($sformatf("DRAM command to %h for tag %0d, whose request was %h in %s", address, key,
                             records[key].address, frame_valid[frame] ? page_text(frame_page[frame]) : "no page"));
    end
    if (records[key].dram_commands >= records[key].accepted_copies) begin
      report_error($sformatf("more DRAM commands than requests for tag %0d", key));
    end
    if (!write && !records[key].outstanding) begin
      report_error($sformatf("DRAM read for tag %0d, which is already completed", key));
    end
    if (write && (be & records[key].be) != records[key].be) begin
      report_error($sformatf("DRAM write for tag %0d lacks byte enables of its request", key));
    end
    records[key].dram_commands++;
  endfunction

  // Ordering and field checks on a flash command accepted on the east edge
  function automatic void flash_command(bit [FLASH_BITS-1:0] word);
    bit evict = word[63];
    int frame = int'(word[55:42]);
    bit [PAGE_BITS-1:0] page = word[41:9];
    int slice = int'(word[7:6]);
    int entry = int'(word[5:0]);
    string what = $sformatf("%s of %s, frame %0d, entry %0d.%0d", evict ? "eviction" : "fetch", page_text(page),
                            frame, slice, entry);
    if (verbose) begin
      note($sformatf("flash command %s", what));
    end
    if (evict) begin
      evictions_seen++;
      evict_count[page] = evict_count.exists(page) ? evict_count[page] + 1 : 1;
      last_evict_word[page] = word;
    end else begin
      fetches_seen++;
      fetch_count[page] = fetch_count.exists(page) ? fetch_count[page] + 1 : 1;
      last_fetch_word[page] = word;
    end

    // Copy the frame to NAND as the back-end reads it
    if (evict) begin
      for (int line = 0; line < 64; line++) begin
        nand_store[line_address(page, line)] = dram_line({14'(frame), 6'(line)});
      end
    end
    if (word[62:56] != 0) begin
      report_error($sformatf("flash command %h has nonzero bits 62:56", word));
    end
    if (word[8] != expected_epoch) begin
      report_error($sformatf("flash command %s has epoch %0d, expected %0d", what, word[8], expected_epoch));
    end
    if (slice != int'(page[1:0]) || frame[13:12] != page[1:0] || frame[11:3] != page[10:2]) begin
      report_error($sformatf("flash command %s: slice or frame does not match the page", what));
    end
    if (entry >= MSHR_ENTRIES) begin
      report_error($sformatf("flash command %s names an entry beyond %0d", what, MSHR_ENTRIES));
    end else if (entry_busy[slice][entry]) begin
      report_error($sformatf("flash command %s while that entry has a command outstanding", what));
    end
    entry_busy[slice][entry] = 1;
    frame_busy[frame]++;

    if (evict) begin
      if (!frame_valid[frame] || frame_page[frame] != page) begin
        report_error($sformatf("%s, but the frame holds %s", what,
                               frame_valid[frame] ? page_text(frame_page[frame]) : "no page"));
      end
      if (evict_outstanding.exists(page) && evict_outstanding[page] != 0) begin
        report_error($sformatf("%s while an eviction of that page is outstanding", what));
      end
      evict_outstanding[page] = 1;
      frame_valid[frame] = 0;
    end else begin
      if (evict_outstanding.exists(page) && evict_outstanding[page] != 0) begin
        report_error($sformatf("%s while its eviction is outstanding", what));
      end
      if (fetch_outstanding.exists(page) && fetch_outstanding[page] != 0) begin
        report_error($sformatf("%s while another fetch of that page is outstanding", what));
      end
      fetch_outstanding[page] = 1;
      if (page_frame.exists(page) && frame_valid[page_frame[page]] && frame_page[page_frame[page]] == page) begin
        frame_valid[page_frame[page]] = 0;
      end
      frame_page[frame] = page;
      frame_valid[frame] = 1;
      page_frame[page] = frame;
    end
  endfunction

  // Flash completion accepted by the block in the current epoch
  function automatic void flash_completion(bit [FLASH_BITS-1:0] word);
    bit evict = word[63];
    int frame = int'(word[55:42]);
    bit [PAGE_BITS-1:0] page = word[41:9];
    entry_busy[word[7:6]][word[5:0]] = 0;
    if (frame_busy[frame] > 0) begin
      frame_busy[frame]--;
    end
    if (evict) begin
      evict_outstanding[page] = 0;
    end else begin
      fetch_outstanding[page] = 0;
    end
  endfunction

  // Tree-PLRU of one set, with the root in bit 0, the halves in bits 2:1 and the pairs in bits 6:3
  function automatic bit [WAYS-2:0] plru_touch(bit [WAYS-2:0] bits, int way);
    bit [WAY_BITS-1:0] index = WAY_BITS'(way);
    bits[0] = !index[2];
    bits[1 + int'(index[2])] = !index[1];
    bits[3 + int'(index[2:1])] = !index[0];
    return bits;
  endfunction

  function automatic int plru_victim(bit [WAYS-2:0] bits);
    bit upper = bits[0];
    bit half = bits[1 + int'(upper)];
    bit pair = bits[3 + int'({upper, half})];
    return int'({upper, half, pair});
  endfunction

  // Core reset released: the cache content is gone, and the host sees NAND
  function automatic void core_reset_released(bit power_on);
    int abandoned = outstanding_count();
    abandoned_requests += abandoned;
    records.delete();
    outstanding_total = 0;
    host_memory.delete();
    page_frame.delete();
    fetch_outstanding.delete();
    evict_outstanding.delete();
    foreach (frame_valid[frame]) begin
      frame_valid[frame] = 0;
      frame_busy[frame] = 0;
    end
    foreach (entry_busy[slice, entry]) begin
      entry_busy[slice][entry] = 0;
    end
    expected_epoch = power_on ? 1'b0 : !expected_epoch;
    core_in_reset = 0;
    note($sformatf("core reset released, epoch %0d, %0d requests abandoned", expected_epoch, abandoned));
  endfunction

endpackage
