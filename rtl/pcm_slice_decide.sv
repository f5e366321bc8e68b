// Stage 3 decision

module pcm_slice_decide
  import pcm_pkg::*;
#(
  localparam int FIELD_BITS = TAG_BITS + 2,
  localparam int ROW_BITS = WAYS * FIELD_BITS,
  localparam int PLRU_BITS = WAYS - 1
) (
  // Operation in stage 3
  input  logic                                  valid,
  input  logic                                  install,
  input  logic                                  write,
  input  logic [SLICE_PAGE_BITS-1:0]            page,
  input  logic [ENTRY_BITS-1:0]                 install_entry,
  input  logic [WAY_BITS-1:0]                   install_way,
  input  logic [ROW_BITS-1:0]                   row,
  input  logic [PLRU_BITS-1:0]                  plru,
  input  logic [WAYS-1:0]                       hit_ways,
  input  logic [MSHR_ENTRIES-1:0]               match,
  input  logic                                  victim_found,
  input  logic [WAY_BITS-1:0]                   victim_way,
  input  logic                                  one_free,
  input  logic                                  two_free,

  // Entry table
  input  logic [MSHR_ENTRIES-1:0]               appendable,
  input  logic [MSHR_ENTRIES-1:0]               evicting,
  input  logic [MSHR_ENTRIES-1:0]               entry_dirty,
  input  logic [MSHR_ENTRIES-1:0][WAY_BITS-1:0] entry_way,

  // Output channels can take a hit or a line
  input  logic                                  hit_ready,
  input  logic                                  append_ready,

  // Outcome
  output logic                                  victim_dirty,
  output logic                                  retire,
  output logic                                  send_back,
  output logic                                  hit,
  output logic [WAY_BITS-1:0]                   hit_way,
  output logic                                  append,
  output logic                                  append_to_match,
  output logic [WAY_BITS-1:0]                   match_way,
  output logic [ENTRY_BITS-1:0]                 match_entry,
  output logic                                  allocate,
  output logic                                  takeover,
  output logic                                  evict,
  output logic [SLICE_PAGE_BITS-1:0]            evict_page,
  output logic                                  install_done,

  // Memory writes
  output logic                                  row_write,
  output logic [ROW_BITS-1:0]                   new_row,
  output logic                                  plru_write,
  output logic [PLRU_BITS-1:0]                  new_plru
);

  // Way state field, 2'b00 for an invalid way
  localparam logic [1:0] WAY_CLEAN = 2'b01;
  localparam logic [1:0] WAY_FILLING = 2'b10;
  localparam logic [1:0] WAY_DIRTY = 2'b11;

  logic [WAYS-1:0][TAG_BITS-1:0] way_tag;
  logic [WAYS-1:0][1:0]          way_state;
  logic [WAYS-1:0]               way_dirty;
  logic                          hit_any;
  logic                          hit_dirty;
  logic                          match_any;
  logic                          match_appendable;
  logic                          match_evicting;
  logic                          entries_ready;
  logic                          request;
  logic                          miss;
  logic                          dirty_update;
  logic                          install_dirty;
  logic [WAY_BITS-1:0]           write_way;
  logic [FIELD_BITS-1:0]         new_field;
  logic [WAY_BITS-1:0]           touched_way;

  // Split the row into ways
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      way_tag[i] = row[i*FIELD_BITS +: TAG_BITS];
      way_state[i] = row[i*FIELD_BITS + TAG_BITS +: 2];
      way_dirty[i] = way_state[i] == WAY_DIRTY;
    end
  end

  // Encode the hit way
  always_comb begin
    hit_way = '0;
    for (int i = 0; i < WAYS; i++) begin
      hit_way = hit_way | (hit_ways[i] ? WAY_BITS'(i) : '0);
    end
  end

  assign hit_any = |hit_ways;
  assign hit_dirty = |(hit_ways & way_dirty);

  // Encode the matching entry
  always_comb begin
    match_entry = '0;
    match_way = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      match_entry = match_entry | (match[i] ? ENTRY_BITS'(i) : '0);
      match_way = match_way | (match[i] ? entry_way[i] : '0);
    end
  end

  assign match_any = |match;
  assign match_appendable = |(match & appendable);
  assign match_evicting = |(match & evicting);

  // A dirty victim needs a second entry for its eviction
  assign victim_dirty = way_dirty[victim_way];
  assign entries_ready = victim_dirty ? two_free : one_free;
  assign evict_page = {way_tag[victim_way], page[SET_BITS-1:0]};

  // Outcome of a request
  assign request = valid && !install;
  assign hit = request && hit_any && hit_ready;
  assign append_to_match = request && !hit_any && match_appendable && append_ready;
  assign miss = request && !hit_any && (!match_any || match_evicting);
  assign allocate = miss && victim_found && entries_ready && append_ready;
  assign takeover = allocate && match_evicting;
  assign evict = allocate && victim_dirty;
  assign append = append_to_match || allocate;
  assign retire = hit || append;
  assign send_back = request && !retire;
  assign install_done = valid && install;

  // Row write: allocation, installation or a first write to a clean line
  assign install_dirty = |(entry_dirty & (MSHR_ENTRIES'(1) << install_entry));
  assign dirty_update = hit && write && !hit_dirty;
  assign row_write = allocate || install_done || dirty_update;
  assign write_way = install_done ? install_way : (allocate ? victim_way : hit_way);

  always_comb begin
    if (allocate) begin
      new_field = {WAY_FILLING, page[SLICE_PAGE_BITS-1:SET_BITS]};
    end else if (install_done) begin
      new_field = {install_dirty ? WAY_DIRTY : WAY_CLEAN, way_tag[write_way]};
    end else begin
      new_field = {WAY_DIRTY, way_tag[write_way]};
    end
  end

  always_comb begin
    new_row = row;
    for (int i = 0; i < WAYS; i++) begin
      if (write_way == WAY_BITS'(i)) begin
        new_row[i*FIELD_BITS +: FIELD_BITS] = new_field;
      end
    end
  end

  // Point the PLRU tree away from the way used by a hit or an allocation
  assign plru_write = hit || allocate;
  assign touched_way = hit ? hit_way : victim_way;

  always_comb begin
    new_plru = plru;
    new_plru[0] = !touched_way[2];
    if (touched_way[2]) begin
      new_plru[2] = !touched_way[1];
    end else begin
      new_plru[1] = !touched_way[1];
    end
    new_plru[3 + int'(touched_way[2:1])] = !touched_way[0];
  end

endmodule
