// ----------------------------------------------------------------------
// mcr_merge.sv    Merge queue, hold and drop, issue registers
// ----------------------------------------------------------------------

module mcr_merge
  import mcr_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         stage_valid,
  input  logic [1:0]                   stage_class,
  input  logic [CODE_W-1:0]            stage_code,
  input  logic [LINKS-1:0]             bitmap,

  input  logic [LINKS*CLASSES-1:0]     status_full,
  output logic                         credit_return,
  output logic                         busy,

  output logic [PARTS-1:0]             issue_valid,
  output logic [1:0]                   issue_class [PARTS],
  output logic [CODE_W-1:0]            issue_code [PARTS],
  output logic [PART_LINKS-1:0]        issue_copy [PARTS],
  output logic [PART_LINKS-1:0]        issue_drop [PARTS]
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // Table data stage
  logic                     data_valid;
  logic [1:0]               data_class;
  logic [CODE_W-1:0]        data_code;

  // Queue
  logic [LINKS-1:0]         entry_bitmap [DEPTH];
  logic [1:0]               entry_class [DEPTH];
  logic [CODE_W-1:0]        entry_code [DEPTH];
  logic [DEPTH-1:0]         write_select;
  logic [DEPTH-1:0]         read_select;
  logic [DEPTH-1:0]         read_select_next;
  logic [COUNT_W-1:0]       count;

  // Head and judgement
  logic                     head_valid;
  logic [LINKS-1:0]         head_bitmap;
  logic [1:0]               head_class;
  logic [CODE_W-1:0]        head_code;
  logic [LINKS*CLASSES-1:0] status;
  logic [LINKS-1:0]         head_status;
  logic [LINKS-1:0]         blocked;
  logic                     lossless;
  logic                     hold;
  logic                     pop;
  logic [LINKS-1:0]         copy_mask;
  logic [LINKS-1:0]         drop_mask;
  logic [LINKS-1:0]         next_bitmap;
  logic [1:0]               next_class;
  logic [LINKS-1:0]         stay_bitmap;
  logic [1:0]               class_if_stay;
  logic [1:0]               class_if_pop;
  logic [LINKS-1:0]         status_if_stay;
  logic [LINKS-1:0]         status_if_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      data_class <= stage_class;
      data_code  <= stage_code;
    end
  end

  // Queue write
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (data_valid && write_select[entry]) begin
        entry_bitmap[entry] <= bitmap;
        entry_class[entry]  <= data_class;
        entry_code[entry]   <= data_code;
      end
    end
  end

  // Head copy. The bitmap, class and valid of the next head are loaded
  // every cycle, so the hold decision starts at registers and not at the
  // five-way entry select.
  always_comb begin
    head_code = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_code = head_code | (read_select[entry] ? entry_code[entry] : '0);
    end
  end

  always_comb begin
    next_bitmap = bitmap;
    next_class  = data_class;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_select_next[entry] && (count > COUNT_W'(1))) begin
        next_bitmap = entry_bitmap[entry];
        next_class  = entry_class[entry];
      end
    end
  end

  assign stay_bitmap   = head_valid ? head_bitmap : bitmap;
  assign class_if_stay = head_valid ? head_class : data_class;
  assign class_if_pop  = next_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count > COUNT_W'(1)) || (count == COUNT_W'(1) && !pop) || data_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_bitmap <= pop ? next_bitmap : stay_bitmap;
    head_class  <= pop ? class_if_pop : class_if_stay;
  end

  // Hold and drop
  assign lossless  = !head_class[1];
  assign blocked   = head_bitmap & head_status;
  assign hold      = lossless && (blocked != '0);
  assign pop       = head_valid && !hold;

  // A lossless cell that is issued has no blocked link, so the masks need
  // no class term
  assign copy_mask = head_bitmap & ~head_status;
  assign drop_mask = blocked;

  assign credit_return = pop;

  // Pointers
  assign read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (data_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= read_select_next;
      end
      count <= count + COUNT_W'(data_valid) - COUNT_W'(pop);
    end
  end

  // Status from the partitions
  always_ff @(posedge clk) begin
    status <= status_full;
  end

  // Head status of the class that heads the queue next cycle
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      status_if_stay[link] = status[CLASSES * link + int'(class_if_stay)];
      status_if_pop[link]  = status[CLASSES * link + int'(class_if_pop)];
    end
  end

  always_ff @(posedge clk) begin
    head_status <= pop ? status_if_pop : status_if_stay;
  end

  // Issue registers
  for (genvar part = 0; part < PARTS; part++) begin : g_issue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid[part] <= 1'b0;
        issue_class[part] <= '0;
        issue_copy[part]  <= '0;
        issue_drop[part]  <= '0;
      end else begin
        issue_valid[part] <= pop && (head_bitmap[PART_LINKS*part +: PART_LINKS] != '0);
        if (head_valid) begin
          issue_class[part] <= head_class;
          issue_copy[part]  <= copy_mask[PART_LINKS*part +: PART_LINKS];
          issue_drop[part]  <= drop_mask[PART_LINKS*part +: PART_LINKS];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (head_valid) begin
        issue_code[part] <= head_code;
      end
    end
  end

  assign busy = data_valid || head_valid || (issue_valid != '0);

endmodule
