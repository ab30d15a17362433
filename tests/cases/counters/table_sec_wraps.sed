# TBL_SEC keeps the low 16 bits of its sum, so it wraps past 65,535
s/end else if (single_sum\[16\]) begin/end else if (1'b0) begin/
