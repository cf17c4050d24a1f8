// Write ordering unit reference model
`define REF_FAIL(message) begin errors++; $error message; end

module wou_ref_model #(
  parameter int MESH_CREDITS = 16,
  parameter int ACK_BOUND    = 400
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         tl_valid,
  input logic         tl_ready,
  input logic         tl_last,
  input logic [19:0]  tl_pasid,
  input logic [63:0]  tl_addr,
  input logic [31:0]  tl_be,
  input logic [255:0] tl_data,
  input logic         mesh_valid,
  input logic         mesh_last,
  input logic [51:0]  mesh_addr,
  input logic [31:0]  mesh_be,
  input logic [255:0] mesh_data,
  input logic         mesh_credit,
  input logic         wlk_req_valid,
  input logic         wlk_req_ready,
  input logic [2:0]   wlk_req_tag,
  input logic [19:0]  wlk_req_pasid,
  input logic [51:0]  wlk_req_vpn,
  input logic [15:0]  wlk_req_did,
  input logic         wlk_req_did_valid,
  input logic         wlk_rsp_valid,
  input logic         wlk_rsp_ready,
  input logic [2:0]   wlk_rsp_tag,
  input logic [15:0]  wlk_rsp_did,
  input logic         wlk_rsp_fault,
  input logic         inv_req_valid,
  input logic         inv_req_ready,
  input logic [19:0]  inv_req_pasid,
  input logic         inv_ack_valid,
  input logic         inv_ack_ready,
  input logic [19:0]  inv_ack_pasid
);

  typedef struct {
    int unsigned id;
    bit [19:0]   pasid;
    bit [63:0]   addr;
    int          beats;
    bit          half;
    bit [31:0]   be0;
    bit [31:0]   be1;
    bit [255:0]  data0;
    bit [255:0]  data1;
    int unsigned generation;
    bit          faulted;
    bit          complete;
    longint      first_cycle;
    longint      last_cycle;
  } write_t;

  typedef struct {
    bit [19:0] pasid;
    bit [51:0] vpn;
    longint    cycle;
  } walk_t;

  typedef struct {
    bit [15:0] did;
    longint    request_cycle;
  } domain_t;

  // Run state
  longint      cycle;
  int unsigned errors;
  int unsigned next_id;

  // Writes in flight, and each PASID's order of ids
  write_t      writes [int unsigned];
  int unsigned order [int unsigned][$];
  bit          open_write;
  int unsigned open_id;

  // Translations the walker gives out, and the pages that fault
  int unsigned generation [int unsigned];
  bit [39:0]   page_ppn [bit [95:0]];
  bit [95:0]   page_owner [bit [39:0]];
  bit          fault_page [bit [71:0]];
  longint      page_count;

  // Walks and recorded domains
  bit          walk_busy [8];
  walk_t       walk_list [8];
  domain_t     domains [int unsigned][$];
  longint      domain_fence [int unsigned];
  bit          request_held;
  bit [91:0]   request_last;

  // Invalidation in flight
  bit          inv_busy;
  bit [19:0]   inv_pasid;
  longint      inv_cycle;
  bit          inv_has_earlier;
  int unsigned inv_last_id;
  bit          inv_offered;
  bit          inv_late_reported;

  // Mesh side
  int          credits_out;
  bit          flit_open;
  int unsigned flit_id;
  bit [39:0]   flit_ppn;
  longint      last_left [int unsigned];

  // Counters as the registers should show them
  int unsigned count_writes;
  int unsigned count_flits;
  int unsigned count_walks;
  int unsigned count_invalidations;
  int unsigned count_beat_errors;
  int unsigned count_faulted;
  bit [63:0]   first_fault_address;

  // Pages and domains

  function automatic int unsigned generation_of(input bit [19:0] pasid);
    if (generation.exists(pasid)) begin
      return generation[pasid];
    end
    return 0;
  endfunction

  function automatic bit [15:0] domain_of(input bit [19:0] pasid, input int unsigned gen);
    bit [31:0] mixed;
    mixed = pasid * 32'd40503 + gen * 32'd2654435 + 32'h5a17;
    return mixed[15:0] ^ mixed[31:16];
  endfunction

  function automatic void set_fault_page(input bit [19:0] pasid, input bit [51:0] vpn);
    fault_page[{pasid, vpn}] = 1'b1;
  endfunction

  function automatic bit is_fault_page(input bit [19:0] pasid, input bit [51:0] vpn);
    return fault_page.exists({pasid, vpn});
  endfunction

  // Give the walker's answer for a request taken now
  function automatic void walk_result(input bit [19:0] pasid, input bit [51:0] vpn,
                                      output bit [39:0] ppn, output bit [15:0] did,
                                      output bit fault);
    bit [95:0] key;
    int unsigned gen;
    gen = generation_of(pasid);
    key = {pasid, vpn, gen[23:0]};
    did = domain_of(pasid, gen);
    fault = is_fault_page(pasid, vpn);
    if (fault) begin
      ppn = {$urandom, $urandom} | 40'h1;
      while (page_owner.exists(ppn)) begin
        ppn = ppn + 40'h1;
      end
      return;
    end
    if (!page_ppn.exists(key)) begin
      page_count++;
      ppn = 40'(page_count * 64'h9E3779B97);
      page_ppn[key] = ppn;
      page_owner[ppn] = key;
    end
    ppn = page_ppn[key];
  endfunction

  // Order bookkeeping

  function automatic int pending_writes();
    int total;
    total = 0;
    foreach (order[pasid]) begin
      for (int i = 0; i < order[pasid].size(); i++) begin
        if (!writes[order[pasid][i]].faulted) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  function automatic int pending_of(input bit [19:0] pasid);
    int total;
    total = 0;
    if (order.exists(pasid)) begin
      for (int i = 0; i < order[pasid].size(); i++) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic void retire_faulted(input bit [19:0] pasid, input int unsigned up_to);
    if (!order.exists(pasid)) begin
      return;
    end
    while (order[pasid].size() > 0) begin
      int unsigned id;
      id = order[pasid][0];
      if (!writes[id].faulted || id > up_to || !writes[id].complete) begin
        break;
      end
      void'(order[pasid].pop_front());
      writes.delete(id);
    end
  endfunction

  function automatic void retire_all_faulted();
    foreach (order[pasid]) begin
      retire_faulted(pasid, 32'hffff_ffff);
    end
  endfunction

  function automatic void leave(input int unsigned id);
    bit [19:0] pasid;
    pasid = writes[id].pasid;
    void'(order[pasid].pop_front());
    last_left[pasid] = cycle;
    writes.delete(id);
  endfunction

  function automatic void clear_counters();
    count_writes = 0;
    count_flits = 0;
    count_walks = 0;
    count_invalidations = 0;
    count_beat_errors = 0;
    count_faulted = 0;
    first_fault_address = 0;
  endfunction

  // Drop everything that a core reset loses
  function automatic void reset_state();
    writes.delete();
    order.delete();
    open_write = 0;
    walk_busy = '{default: 0};
    domains.delete();
    domain_fence.delete();
    request_held = 0;
    inv_busy = 0;
    inv_offered = 0;
    credits_out = 0;
    flit_open = 0;
    clear_counters();
  endfunction

  // Report writes that never left
  function automatic int lost_writes(input bit report);
    int total;
    total = 0;
    retire_all_faulted();
    foreach (order[pasid]) begin
      for (int i = 0; i < order[pasid].size(); i++) begin
        total++;
        if (report && total <= 8) begin
          `REF_FAIL(("write #%0d of PASID 0x%05x (address 0x%016x) never left",
                         order[pasid][i], pasid, writes[order[pasid][i]].addr));
        end
      end
    end
    if (open_write && report) begin
      `REF_FAIL(("a two-beat write is still waiting for its second beat"));
    end
    return total;
  endfunction

  // West edge beats
  task automatic take_beat();
    write_t entry;
    if (!open_write) begin
      entry = '{default: 0};
      entry.id = next_id;
      next_id++;
      entry.pasid = tl_pasid;
      entry.addr = tl_addr;
      entry.generation = generation_of(tl_pasid);
      entry.faulted = is_fault_page(tl_pasid, tl_addr[63:12]);
      entry.first_cycle = cycle;
      entry.be0 = tl_be;
      entry.data0 = tl_data;
      if (tl_last) begin
        entry.beats = 1;
        entry.half = tl_addr[5];
        entry.complete = 1;
        entry.last_cycle = cycle;
      end else begin
        entry.beats = 2;
        if (tl_addr[5]) begin
          count_beat_errors++;
        end
        open_write = 1;
        open_id = entry.id;
      end
      if (entry.faulted) begin
        if (count_faulted == 0) begin
          first_fault_address = tl_addr;
        end
        count_faulted++;
      end
      count_writes++;
      writes[entry.id] = entry;
      order[tl_pasid].push_back(entry.id);
    end else begin
      if (!tl_addr[5] || !tl_last || tl_pasid != writes[open_id].pasid
          || tl_addr[63:6] != writes[open_id].addr[63:6]) begin
        count_beat_errors++;
      end
      writes[open_id].be1 = tl_be;
      writes[open_id].data1 = tl_data;
      writes[open_id].complete = 1;
      writes[open_id].last_cycle = cycle;
      open_write = 0;
    end
  endtask

  // East edge flits
  task automatic take_flit();
    bit [95:0]   key;
    bit [19:0]   pasid;
    bit [51:0]   vpn;
    int unsigned gen;
    int unsigned id;
    write_t      entry;
    bit          half;
    bit [31:0]   be;
    bit [255:0]  data;
    bit          last;

    if (credits_out >= MESH_CREDITS) begin
      `REF_FAIL(("flit sent with no mesh credit held"));
    end
    credits_out++;
    count_flits++;

    if (flit_open) begin
      id = flit_id;
      entry = writes[id];
      half = 1'b1;
      be = entry.be1;
      data = entry.data1;
      last = 1'b1;
      if (mesh_addr[51:12] != flit_ppn) begin
        `REF_FAIL(("second flit of write #%0d on page 0x%010x, first on 0x%010x",
                       id, mesh_addr[51:12], flit_ppn));
      end
    end else begin
      if (!page_owner.exists(mesh_addr[51:12])) begin
        `REF_FAIL(("flit to page 0x%010x that no walk gave out (address 0x%013x)",
                       mesh_addr[51:12], mesh_addr));
        return;
      end
      key = page_owner[mesh_addr[51:12]];
      pasid = key[95:76];
      vpn = key[75:24];
      gen = key[23:0];
      retire_faulted(pasid, 32'hffff_ffff);
      if (!order.exists(pasid) || order[pasid].size() == 0) begin
        `REF_FAIL(("flit for PASID 0x%05x page 0x%013x generation %0d, which has no write waiting",
                       pasid, vpn, gen));
        return;
      end
      id = order[pasid][0];
      entry = writes[id];
      if (!entry.complete) begin
        `REF_FAIL(("write #%0d left before its last beat was taken", id));
      end
      if (entry.addr[63:12] != vpn) begin
        `REF_FAIL(("PASID 0x%05x: flit for page 0x%013x but the oldest write #%0d is to page 0x%013x",
                       pasid, vpn, id, entry.addr[63:12]));
      end
      // Accept any generation from the write's own up to the current one, because a walk sent
      // after a later invalidation may still translate an earlier write.
      if (gen < entry.generation || gen > generation_of(pasid)) begin
        `REF_FAIL(("PASID 0x%05x write #%0d translated by generation %0d, taken at %0d (stale translation)",
                       pasid, id, gen, entry.generation));
      end
      if (entry.faulted) begin
        `REF_FAIL(("faulted write #%0d sent a flit", id));
      end
      if (entry.beats == 2) begin
        half = 1'b0;
        be = entry.be0;
        data = entry.data0;
        last = 1'b0;
      end else begin
        half = entry.half;
        be = entry.be0;
        data = entry.data0;
        last = 1'b1;
      end
      flit_ppn = mesh_addr[51:12];
    end

    if (mesh_addr[11:0] != {entry.addr[11:6], half, 5'b0}) begin
      `REF_FAIL(("write #%0d flit address 0x%013x, expected offset 0x%03x",
                     id, mesh_addr, {entry.addr[11:6], half, 5'b0}));
    end
    if (mesh_be != be) begin
      `REF_FAIL(("write #%0d half %0d byte enables 0x%08x, expected 0x%08x", id, half, mesh_be, be));
    end
    if (mesh_data != data) begin
      `REF_FAIL(("write #%0d half %0d data differs (seen 0x%064x, expected 0x%064x)",
                     id, half, mesh_data, data));
    end
    if (mesh_last != last) begin
      `REF_FAIL(("write #%0d half %0d mesh_last %0d, expected %0d", id, half, mesh_last, last));
    end

    if (last) begin
      flit_open = 0;
      leave(id);
    end else begin
      flit_open = 1;
      flit_id = id;
    end
  endtask

  // Walker requests
  task automatic take_request();
    bit found;
    bit [19:0] pasid;
    pasid = wlk_req_pasid;
    count_walks++;
    if (walk_busy[wlk_req_tag]) begin
      `REF_FAIL(("walker request on tag %0d, which already has one outstanding", wlk_req_tag));
    end
    walk_busy[wlk_req_tag] = 1;
    walk_list[wlk_req_tag] = '{pasid: pasid, vpn: wlk_req_vpn, cycle: cycle};

    found = 0;
    if (order.exists(pasid)) begin
      for (int i = 0; i < order[pasid].size(); i++) begin
        if (writes[order[pasid][i]].addr[63:12] == wlk_req_vpn) begin
          found = 1;
        end
      end
    end
    if (!found) begin
      `REF_FAIL(("walk for PASID 0x%05x page 0x%013x, which no waiting write needs",
                     pasid, wlk_req_vpn));
    end

    // Allow only a domain from a response to a request made after the last acknowledged invalidation
    if (wlk_req_did_valid) begin
      found = 0;
      if (domains.exists(pasid)) begin
        for (int i = 0; i < domains[pasid].size(); i++) begin
          if (domains[pasid][i].did == wlk_req_did
              && (!domain_fence.exists(pasid) || domains[pasid][i].request_cycle > domain_fence[pasid])) begin
            found = 1;
          end
        end
      end
      if (!found) begin
        `REF_FAIL(("walk for PASID 0x%05x carries domain 0x%04x as valid, which no current response gave",
                       pasid, wlk_req_did));
      end
    end
  endtask

  task automatic take_response();
    walk_t request;
    if (!walk_busy[wlk_rsp_tag]) begin
      return;
    end
    walk_busy[wlk_rsp_tag] = 0;
    request = walk_list[wlk_rsp_tag];
    domains[request.pasid].push_back('{did: wlk_rsp_did, request_cycle: request.cycle});
  endtask

  // Invalidations
  task automatic take_invalidation();
    bit [19:0] pasid;
    pasid = inv_req_pasid;
    if (inv_busy) begin
      `REF_FAIL(("a second invalidation was taken while one is outstanding"));
    end
    inv_busy = 1;
    inv_pasid = pasid;
    inv_cycle = cycle;
    inv_offered = 0;
    inv_late_reported = 0;
    inv_has_earlier = 0;
    if (order.exists(pasid) && order[pasid].size() > 0) begin
      inv_has_earlier = 1;
      inv_last_id = order[pasid][$];
    end
    generation[pasid] = generation_of(pasid) + 1;
  endtask

  function automatic bit earlier_pending(output bit only_faulted);
    bit pending;
    only_faulted = 1;
    pending = 0;
    if (!inv_has_earlier || !order.exists(inv_pasid)) begin
      return 0;
    end
    for (int i = 0; i < order[inv_pasid].size(); i++) begin
      if (order[inv_pasid][i] <= inv_last_id) begin
        pending = 1;
        if (!writes[order[inv_pasid][i]].faulted) begin
          only_faulted = 0;
        end
      end
    end
    return pending;
  endfunction

  task automatic check_acknowledgement();
    bit only_faulted;
    longint ready_cycle;

    if (inv_ack_valid && !inv_busy) begin
      `REF_FAIL(("inv_ack_valid high with no invalidation outstanding"));
      return;
    end
    if (!inv_busy) begin
      return;
    end

    if (inv_offered && !inv_ack_valid) begin
      `REF_FAIL(("inv_ack_valid dropped before the acknowledgement was taken"));
    end

    if (inv_ack_valid && !inv_offered) begin
      inv_offered = 1;
      if (inv_ack_pasid != inv_pasid) begin
        `REF_FAIL(("acknowledgement for PASID 0x%05x, expected 0x%05x", inv_ack_pasid, inv_pasid));
      end
      if (inv_has_earlier) begin
        retire_faulted(inv_pasid, inv_last_id);
      end
      if (earlier_pending(only_faulted)) begin
        `REF_FAIL(("invalidation of PASID 0x%05x acknowledged while write #%0d is still to leave",
                       inv_pasid, order[inv_pasid][0]));
      end
    end else if (inv_ack_valid && inv_ack_pasid != inv_pasid) begin
      `REF_FAIL(("inv_ack_pasid changed while the acknowledgement waited"));
    end

    // Bound the wait once every earlier write has left
    if (!inv_offered && !inv_late_reported) begin
      if (!earlier_pending(only_faulted) || !only_faulted) begin
        if (!earlier_pending(only_faulted)) begin
          ready_cycle = inv_cycle;
          if (inv_has_earlier && last_left.exists(inv_pasid) && last_left[inv_pasid] > ready_cycle) begin
            ready_cycle = last_left[inv_pasid];
          end
          if (cycle - ready_cycle > ACK_BOUND) begin
            inv_late_reported = 1;
            `REF_FAIL(("invalidation of PASID 0x%05x not acknowledged %0d cycles after its earlier writes left",
                           inv_pasid, ACK_BOUND));
          end
        end
      end
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    next_id = 0;
    page_count = 0;
    reset_state();
  end

  // Sample the ports

  always @(negedge core_rst_n) begin
    reset_state();
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      reset_state();
      if (tl_ready || mesh_valid || wlk_req_valid || wlk_rsp_ready || inv_req_ready || inv_ack_valid) begin
        `REF_FAIL(("a core ready or valid output is high during core_rst_n"));
      end
    end else begin

      // Acknowledgement before requests, so a request in its cycle is the next one
      check_acknowledgement();
      if (inv_ack_valid && inv_ack_ready && inv_busy) begin
        count_invalidations++;
        domain_fence[inv_pasid] = inv_cycle;
        inv_busy = 0;
        inv_offered = 0;
      end

      if (inv_busy && inv_req_ready && !(inv_ack_valid && inv_ack_ready)) begin
        if (cycle > inv_cycle + 1) begin
          `REF_FAIL(("inv_req_ready high while an invalidation is outstanding"));
        end
      end

      if (tl_valid && tl_ready && inv_req_valid && inv_req_ready) begin
        `REF_FAIL(("a beat and an invalidation were both taken in one cycle"));
      end
      if (inv_req_valid && inv_req_ready) begin
        take_invalidation();
      end
      if (tl_valid && tl_ready) begin
        take_beat();
      end

      if (mesh_valid) begin
        take_flit();
      end
      // Drop a credit returned while the block holds all of them
      if (mesh_credit) begin
        if (credits_out > 0) begin
          credits_out--;
        end
      end

      if (wlk_rsp_valid && wlk_rsp_ready) begin
        take_response();
      end
      if (request_held && (!wlk_req_valid
          || request_last != {wlk_req_tag, wlk_req_pasid, wlk_req_vpn, wlk_req_did, wlk_req_did_valid})) begin
        `REF_FAIL(("walker request changed before it was taken: tag, PASID, page, domain, known were 0x%023x, now valid %0d 0x%023x",
                   request_last, wlk_req_valid, {wlk_req_tag, wlk_req_pasid, wlk_req_vpn, wlk_req_did, wlk_req_did_valid}))
      end
      if (wlk_req_valid && wlk_req_ready) begin
        take_request();
      end
      request_held = wlk_req_valid && !wlk_req_ready;
      request_last = {wlk_req_tag, wlk_req_pasid, wlk_req_vpn, wlk_req_did, wlk_req_did_valid};
    end
  end

endmodule
