// ----------------------------------------------------------------------
// mcr_model.sv    Transaction-level reference model of Sambar-MCR
// ----------------------------------------------------------------------

package mcr_model_pkg;

  import mcr_pkg::*;

  // ----------------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------------

  localparam int TOP_HOP          = 0;
  localparam logic [15:0] A_REVISION  = 16'h2000;
  localparam logic [15:0] A_CELLS     = 16'h2001;
  localparam logic [15:0] A_TBL_SEC   = 16'h2002;
  localparam logic [15:0] A_TBL_DED   = 16'h2003;
  localparam logic [15:0] A_TBL_FLIP0 = 16'h2004;
  localparam logic [15:0] A_TBL_FLIP1 = 16'h2005;
  localparam logic [15:0] A_CW_FLIP0  = 16'h2006;
  localparam logic [15:0] A_CW_FLIP1  = 16'h2007;

  localparam logic [3:0] O_THRESH    = 4'h0;
  localparam logic [3:0] O_OCCUPANCY = 4'h1;
  localparam logic [3:0] O_DROP2     = 4'h2;
  localparam logic [3:0] O_DROP3     = 4'h3;
  localparam logic [3:0] O_ECC_SEC   = 4'h4;
  localparam logic [3:0] O_ECC_DED   = 4'h5;
  localparam logic [3:0] O_FAILOVER  = 4'h8;
  localparam logic [3:0] O_REDIRECTS = 4'h9;

  localparam logic [15:0] A_PART_REVISION = 16'h0100;
  localparam logic [31:0] PART_REVISION   = 32'h4d50_0001;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic int ones32(logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      if (value[i]) count++;
    return count;
  endfunction

  function automatic int ones64(logic [63:0] value);
    return ones32(value[31:0]) + ones32(value[63:32]);
  endfunction

  function automatic logic [15:0] link_addr(int link, logic [3:0] offset);
    return {8'h00, 4'(link % PART_LINKS), offset};
  endfunction

  function automatic logic [31:0] clamp_thresh(logic [31:0] value);
    logic [31:0] result = '0;
    for (int c = 0; c < CLASSES; c++) begin
      int field = int'(value[8*c +: 5]);
      if (field < THRESH_MIN) field = THRESH_MIN;
      if (field > THRESH_MAX) field = THRESH_MAX;
      result[8*c +: 5] = 5'(field);
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // One accepted record
  // ----------------------------------------------------------------------

  class mcr_cell;
    int              id;
    int              feed;
    logic [56:0]     desc;
    int              cls;
    logic [63:0]     candidates[$];
    logic [63:0]     delivered;
    int              code_errors;
    longint          accept_cycle;
    longint          known_cycle;
    int              copies_left;
    bit              zombie;
  endclass

  // One expected copy on one link
  class mcr_copy;
    mcr_cell record;
    int      link;
    int      bypassed;
    bit      maybe;
  endclass

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  class mcr_model;

    // Error reporting
    int              errors;
    int              error_print_limit = 30;

    // Group table: stored value and flipped data bits of each half
    logic [31:0]     table_value[GROUPS][2];
    logic [31:0]     table_flips[GROUPS][2];
    bit              table_known[GROUPS];
    logic [63:0]     table_pending[GROUPS];
    bit              table_is_pending[GROUPS];
    logic [31:0]     staged_half0;
    bit              staged_known;

    // Top registers
    longint          cells;
    int              tbl_sec;
    int              tbl_ded;
    logic [31:0]     tbl_flip[2];
    logic [31:0]     cw_flip[2];

    // Link registers
    logic [31:0]     thresh[LINKS];
    int              thresh_floor[LINKS][CLASSES];
    int              ecc_sec[LINKS];
    int              ecc_ded[LINKS];
    int              missing[LINKS][CLASSES];
    int              missing_maybe[LINKS][CLASSES];
    bit              could_fill[LINKS][CLASSES];
    int              outstanding[LINKS][CLASSES];
    int              outstanding_maybe[LINKS][CLASSES];

    // Expected copies, by link, class and feed
    mcr_copy         pending[LINKS*CLASSES*2][$];
    mcr_cell         cell_by_id[int];
    int              zombie_copies;

    // Statistics
    longint          accepted_total;
    longint          delivered_total;
    longint          delivered_link[LINKS];

    function new();
      errors          = 0;
      staged_known    = 0;
      staged_half0    = '0;
      accepted_total  = 0;
      delivered_total = 0;
      for (int g = 0; g < GROUPS; g++) begin
        table_known[g]      = 0;
        table_is_pending[g] = 0;
        table_value[g][0]   = '0;
        table_value[g][1]   = '0;
        table_flips[g][0]   = '0;
        table_flips[g][1]   = '0;
        table_pending[g]    = '0;
      end
      for (int n = 0; n < LINKS; n++)
        delivered_link[n] = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_print_limit)
        $display("BENCH ERROR %0t: %s", $time, text);
    endfunction

    function int slot(int link, int cls, int feed);
      return (link * CLASSES + cls) * 2 + feed;
    endfunction

    // ----------------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------------

    // Copies still queued become zombies: they may leave while the reset
    // is reaching the outputs, and never after it.
    function void core_reset();
      foreach (cell_by_id[id])
        cell_by_id[id].zombie = 1;
      for (int s = 0; s < LINKS*CLASSES*2; s++)
        pending[s].delete();
      cells        = 0;
      tbl_sec      = 0;
      tbl_ded      = 0;
      staged_known = 0;
      tbl_flip[0]  = '0;
      tbl_flip[1]  = '0;
      cw_flip[0]   = '0;
      cw_flip[1]   = '0;
      for (int n = 0; n < LINKS; n++) begin
        thresh[n]  = 32'h0a0a_0a0a;
        ecc_sec[n] = 0;
        ecc_ded[n] = 0;
        for (int c = 0; c < CLASSES; c++) begin
          thresh_floor[n][c]      = THRESH_RESET;
          missing[n][c]           = 0;
          missing_maybe[n][c]     = 0;
          could_fill[n][c]        = 0;
          outstanding[n][c]       = 0;
          outstanding_maybe[n][c] = 0;
        end
      end
    endfunction

    // After the reset has reached every output no zombie may leave.
    function void bury_zombies();
      int ids[$];
      foreach (cell_by_id[id])
        if (cell_by_id[id].zombie) ids.push_back(id);
      foreach (ids[i])
        cell_by_id.delete(ids[i]);
    endfunction

    // ----------------------------------------------------------------------
    // Group table
    // ----------------------------------------------------------------------

    function logic [31:0] read_half(int group, int half, bit count);
      int flips = ones32(table_flips[group][half]);
      if (flips == 1 && count) tbl_sec++;
      if (flips >= 2 && count) tbl_ded++;
      if (flips >= 2) return '0;
      return table_value[group][half];
    endfunction

    function logic [63:0] lookup(int group, bit count);
      logic [31:0] low;
      logic [31:0] high;
      if (!table_known[group])
        fail($sformatf("bench used group %0d before writing it", group));
      low  = read_half(group, 0, count);
      high = read_half(group, 1, count);
      if (tbl_sec > 16'hffff) tbl_sec = 16'hffff;
      if (tbl_ded > 16'hffff) tbl_ded = 16'hffff;
      return {high, low};
    endfunction

    // A half-1 write is in flight: lookups may see either bitmap
    function void table_write_begin(int group, logic [31:0] half1);
      logic [63:0] bitmap = {half1, staged_half0};
      if (ones32(tbl_flip[0]) >= 2) bitmap[31:0]  = '0;
      if (ones32(tbl_flip[1]) >= 2) bitmap[63:32] = '0;
      table_pending[group]    = bitmap;
      table_is_pending[group] = 1;
      foreach (cell_by_id[id]) begin
        mcr_cell record = cell_by_id[id];
        if (!record.zombie && record.known_cycle < 0 && int'(record.desc[11:0]) == group)
          add_candidate(record, bitmap);
      end
    endfunction

    function void table_write_end(int group, logic [31:0] half1);
      if (!staged_known)
        fail("table half 1 written with no staged half 0 known");
      table_value[group][0] = staged_half0;
      table_value[group][1] = half1;
      table_flips[group][0] = tbl_flip[0];
      table_flips[group][1] = tbl_flip[1];
      table_known[group]    = 1;
      table_is_pending[group] = 0;
      tbl_flip[0] = '0;
      tbl_flip[1] = '0;
    endfunction

    // A table write that a reset cut short: the bench read back the result
    function void table_write_seen(int group, logic [63:0] bitmap);
      table_value[group][0]   = bitmap[31:0];
      table_value[group][1]   = bitmap[63:32];
      table_flips[group][0]   = '0;
      table_flips[group][1]   = '0;
      table_known[group]      = 1;
      table_is_pending[group] = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Expected ring responses
    // ----------------------------------------------------------------------

    // Returns 1 when the read data is known exactly
    function bit read_expect(int hop, logic [15:0] addr, output logic [31:0] data);
      data = '0;
      if (hop == TOP_HOP) begin
        if (addr < 16'h2000) begin
          int group = int'(addr[12:1]);
          logic [63:0] bitmap = lookup(group, 1);
          data = addr[0] ? bitmap[63:32] : bitmap[31:0];
          return !table_is_pending[group];
        end
        case (addr)
          A_REVISION:  data = REVISION;
          A_CELLS:     data = 32'(cells);
          A_TBL_SEC:   data = 32'(tbl_sec);
          A_TBL_DED:   data = 32'(tbl_ded);
          A_TBL_FLIP0: data = tbl_flip[0];
          A_TBL_FLIP1: data = tbl_flip[1];
          A_CW_FLIP0:  data = cw_flip[0];
          A_CW_FLIP1:  data = cw_flip[1];
          default:     data = '0;
        endcase
        return 1;
      end
      if (hop >= 1 && hop <= PARTS) begin
        int link = (hop - 1) * PART_LINKS + int'(addr[7:4]);
        if (addr == A_PART_REVISION) begin
          data = PART_REVISION;
          return 1;
        end
        if (addr[15:8] != 0) return 1;
        case (addr[3:0])
          O_THRESH:    data = thresh[link];
          O_OCCUPANCY: return 0;
          O_DROP2:     return 0;
          O_DROP3:     return 0;
          O_ECC_SEC:   data = 32'(ecc_sec[link]);
          O_ECC_DED:   data = 32'(ecc_ded[link]);
          default:     data = '0;
        endcase
        return 1;
      end
      return 1;
    endfunction

    function void write_apply(int hop, logic [15:0] addr, logic [31:0] data);
      if (hop == TOP_HOP) begin
        if (addr < 16'h2000) begin
          if (addr[0] == 0) begin
            staged_half0 = data;
            staged_known = 1;
          end
          return;
        end
        case (addr)
          A_CELLS:     cells = 0;
          A_TBL_SEC:   tbl_sec = 0;
          A_TBL_DED:   tbl_ded = 0;
          A_TBL_FLIP0: tbl_flip[0] = data;
          A_TBL_FLIP1: tbl_flip[1] = data;
          A_CW_FLIP0:  cw_flip[0] = data;
          A_CW_FLIP1:  cw_flip[1] = data;
          default: ;
        endcase
        return;
      end
      if (hop >= 1 && hop <= PARTS && addr[15:8] == 0) begin
        int link = (hop - 1) * PART_LINKS + int'(addr[7:4]);
        case (addr[3:0])
          O_THRESH: begin
            thresh[link] = clamp_thresh(data);
            for (int c = 0; c < CLASSES; c++) begin
              int field = int'(thresh[link][8*c +: 5]);
              if (field < thresh_floor[link][c]) thresh_floor[link][c] = field;
            end
          end
          O_DROP2:   begin missing[link][2] = 0; missing_maybe[link][2] = 0; could_fill[link][2] = 0; end
          O_DROP3:   begin missing[link][3] = 0; missing_maybe[link][3] = 0; could_fill[link][3] = 0; end
          O_ECC_SEC: ecc_sec[link] = 0;
          O_ECC_DED: ecc_ded[link] = 0;
          default: ;
        endcase
      end
    endfunction

    // Lowest threshold since the drop counters were last cleared
    function void rebase_thresholds();
      for (int n = 0; n < LINKS; n++)
        for (int c = 0; c < CLASSES; c++)
          thresh_floor[n][c] = int'(thresh[n][8*c +: 5]);
    endfunction

    // ----------------------------------------------------------------------
    // Accepted record
    // ----------------------------------------------------------------------

    function void add_candidate(mcr_cell record, logic [63:0] bitmap);
      logic [63:0] all_union = '0;
      logic [63:0] all_common = '1;
      if (record.candidates.size() == 0) begin
        record.candidates.push_back(bitmap);
        for (int n = 0; n < LINKS; n++)
          if (bitmap[n]) begin
            mcr_copy entry = new();
            entry.record     = record;
            entry.link     = n;
            entry.bypassed = 0;
            entry.maybe    = 0;
            pending[slot(n, record.cls, record.feed)].push_back(entry);
            record.copies_left++;
            outstanding[n][record.cls]++;
          end
        return;
      end
      foreach (record.candidates[i]) begin
        if (record.candidates[i] == bitmap) return;
        all_union  |= record.candidates[i];
        all_common &= record.candidates[i];
      end
      record.candidates.push_back(bitmap);
      for (int n = 0; n < LINKS; n++) begin
        if (bitmap[n] && !all_union[n]) begin
          mcr_copy entry = new();
          entry.record     = record;
          entry.link     = n;
          entry.bypassed = 0;
          entry.maybe    = 1;
          insert_in_order(entry);
          record.copies_left++;
          outstanding[n][record.cls]++;
          outstanding_maybe[n][record.cls]++;
        end
        else if (bitmap[n] != all_common[n] && all_common[n]) begin
          mark_maybe(record, n);
        end
      end
    endfunction

    function void mark_maybe(mcr_cell record, int link);
      int s = slot(link, record.cls, record.feed);
      for (int i = 0; i < pending[s].size(); i++)
        if (pending[s][i].record == record && !pending[s][i].maybe) begin
          pending[s][i].maybe = 1;
          outstanding_maybe[link][record.cls]++;
        end
    endfunction

    function void insert_in_order(mcr_copy entry);
      int s = slot(entry.link, entry.record.cls, entry.record.feed);
      int place = pending[s].size();
      while (place > 0 && pending[s][place-1].record.id > entry.record.id)
        place--;
      pending[s].insert(place, entry);
    endfunction

    function mcr_cell accept(int feed, logic [56:0] desc, longint cycle);
      mcr_cell record = new();
      int group = int'(desc[11:0]);
      logic [63:0] bitmap;
      record.id           = int'(desc[37:14]);
      record.feed         = feed;
      record.desc         = desc;
      record.cls          = int'(desc[13:12]);
      record.delivered    = '0;
      record.accept_cycle = cycle;
      record.known_cycle  = -1;
      record.copies_left  = 0;
      record.zombie       = 0;
      record.code_errors  = ones32(cw_flip[0]) + ones32(cw_flip[1]);
      cw_flip[0] = '0;
      cw_flip[1] = '0;
      if (cell_by_id.exists(record.id))
        fail($sformatf("bench reused record id %0d", record.id));
      cell_by_id[record.id] = record;
      accepted_total++;
      cells++;

      bitmap = lookup(group, 1);
      add_candidate(record, bitmap);
      if (table_is_pending[group])
        add_candidate(record, table_pending[group]);

      for (int n = 0; n < LINKS; n++)
        for (int c = 0; c < CLASSES; c++)
          if (outstanding[n][c] >= thresh_floor[n][c])
            could_fill[n][c] = 1;
      if (record.copies_left == 0)
        cell_by_id.delete(record.id);
      return record;
    endfunction

    // ----------------------------------------------------------------------
    // Delivered copy
    // ----------------------------------------------------------------------

    // First pass over one cycle's deliveries: a copy seen on any link
    // proves that every copy of its record has been written.
    function void note_seen(logic [56:0] desc, longint cycle);
      int id = int'(desc[37:14]);
      if (cell_by_id.exists(id) && cell_by_id[id].known_cycle < 0)
        cell_by_id[id].known_cycle = cycle;
    endfunction

    function void drop_entry(mcr_copy entry, bit lost_ok, string why);
      mcr_cell record = entry.record;
      int n = entry.link;
      int c = record.cls;
      outstanding[n][c]--;
      if (entry.maybe) outstanding_maybe[n][c]--;
      record.copies_left--;
      if (record.code_errors >= 2) begin
        ecc_ded[n]++;
        if (ecc_ded[n] > 16'hffff) ecc_ded[n] = 16'hffff;
      end
      else if (entry.maybe) begin
        if (c >= 2) missing_maybe[n][c]++;
        else prune(record, n, 0);
      end
      else if (c >= 2) begin
        missing[n][c]++;
      end
      else if (!lost_ok) begin
        fail($sformatf("link %0d: class %0d copy of record %0d (feed %0d) lost %s",
                       n, c, record.id, record.feed, why));
      end
      if (record.copies_left == 0) finish_cell(record);
    endfunction

    // Keep only the candidate bitmaps that agree with what a link showed
    function void prune(mcr_cell record, int link, bit present);
      logic [63:0] kept[$];
      foreach (record.candidates[i])
        if (record.candidates[i][link] == present) kept.push_back(record.candidates[i]);
      if (kept.size() == 0 && record.cls < 2)
        fail($sformatf("record %0d: copies on link %0d match no whole bitmap", record.id, link));
      if (kept.size() != 0) record.candidates = kept;
    endfunction

    function void finish_cell(mcr_cell record);
      if (record.cls < 2 && record.code_errors < 2) begin
        bit whole = 0;
        foreach (record.candidates[i])
          if (record.candidates[i] == record.delivered) whole = 1;
        if (!whole)
          fail($sformatf("record %0d: delivered links %016h are no whole bitmap", record.id, record.delivered));
      end
      cell_by_id.delete(record.id);
    endfunction

    function void deliver(int link, logic [56:0] desc, longint cycle);
      int id = int'(desc[37:14]);
      int c;
      int s;
      int place;
      mcr_cell record;
      delivered_total++;
      delivered_link[link]++;
      if (!cell_by_id.exists(id)) begin
        fail($sformatf("link %0d: copy %014h matches no queued record", link, desc));
        return;
      end
      record = cell_by_id[id];
      if (record.desc !== desc) begin
        fail($sformatf("link %0d: copy %014h differs from accepted %014h", link, desc, record.desc));
        return;
      end
      if (record.zombie) begin
        zombie_copies++;
        return;
      end
      if (record.code_errors >= 2)
        fail($sformatf("link %0d: record %0d sent with a double-bit error", link, id));

      c = record.cls;
      s = slot(link, c, record.feed);
      place = -1;
      for (int i = 0; i < pending[s].size(); i++)
        if (pending[s][i].record == record) begin
          place = i;
          break;
        end
      if (place < 0) begin
        fail($sformatf("link %0d: record %0d not expected here (duplicate or wrong link)", link, id));
        return;
      end

      // Copies passed over were dropped, or were never in this bitmap
      for (int i = 0; i < place; i++)
        drop_entry(pending[s][i], 0, $sformatf("or reordered behind record %0d", id));
      for (int i = 0; i < place; i++)
        void'(pending[s].pop_front());

      begin
        mcr_copy entry = pending[s].pop_front();
        if (entry.bypassed > COMMIT_LIMIT)
          fail($sformatf("link %0d: %0d lower-class copies left ahead of readable class %0d record %0d",
                         link, entry.bypassed, c, id));
        outstanding[link][c]--;
        if (entry.maybe) begin
          outstanding_maybe[link][c]--;
          prune(record, link, 1);
        end
      end
      record.delivered[link] = 1;
      if (record.code_errors == 1) begin
        ecc_sec[link]++;
        if (ecc_sec[link] > 16'hffff) ecc_sec[link] = 16'hffff;
      end

      // Readable copies of higher classes that this one passed
      for (int hc = 0; hc < c; hc++)
        for (int f = 0; f < 2; f++) begin
          int hs = slot(link, hc, f);
          for (int i = 0; i < pending[hs].size(); i++)
            if (pending[hs][i].record.known_cycle >= 0 && pending[hs][i].record.known_cycle <= cycle)
              pending[hs][i].bypassed++;
        end

      record.copies_left--;
      if (record.copies_left == 0) finish_cell(record);
    endfunction

    // ----------------------------------------------------------------------
    // Queries for the bench
    // ----------------------------------------------------------------------

    // A lossless copy that is surely in the link's queue since cycle limit
    function bit link_has_old_copy(int link, longint limit);
      for (int c = 0; c < 2; c++)
        for (int f = 0; f < 2; f++) begin
          int s = slot(link, c, f);
          for (int i = 0; i < pending[s].size(); i++) begin
            mcr_copy entry = pending[s][i];
            if (!entry.maybe && entry.record.code_errors < 2 &&
                entry.record.known_cycle >= 0 && entry.record.known_cycle <= limit)
              return 1;
          end
        end
      return 0;
    endfunction

    // Lossless copies that must still leave
    function int lossless_left();
      int count = 0;
      for (int n = 0; n < LINKS; n++)
        for (int c = 0; c < 2; c++)
          for (int f = 0; f < 2; f++) begin
            int s = slot(n, c, f);
            for (int i = 0; i < pending[s].size(); i++)
              if (!pending[s][i].maybe && pending[s][i].record.code_errors < 2) count++;
          end
      return count;
    endfunction

    function int copies_left();
      int count = 0;
      for (int n = 0; n < LINKS; n++)
        for (int c = 0; c < CLASSES; c++)
          count += outstanding[n][c];
      return count;
    endfunction

    // Close the books after a drain: whatever is still expected was lost
    function void settle();
      for (int s = 0; s < LINKS*CLASSES*2; s++) begin
        while (pending[s].size() > 0) begin
          mcr_copy entry = pending[s].pop_front();
          drop_entry(entry, 0, "after the drain");
        end
      end
    endfunction

    // Drop counter against the lossy copies that went missing
    function void check_drops(int link, int cls, int counted);
      int low  = missing[link][cls];
      int high = missing[link][cls] + missing_maybe[link][cls];
      if (low > 16'hffff) low = 16'hffff;
      if (high > 16'hffff) high = 16'hffff;
      if (counted < low || counted > high)
        fail($sformatf("link %0d: DROP%0d reads %0d, expected %0d to %0d", link, cls, counted, low, high));
      if (counted > 0 && !could_fill[link][cls])
        fail($sformatf("link %0d: %0d class %0d drops with the region never full", link, counted, cls));
    endfunction

  endclass

endpackage
