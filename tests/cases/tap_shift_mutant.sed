# Bit 1 of the TAP's shift length inverted in the shift condition, so the
# 32-bit IDCODE shifts only below bit 29.
s/end else if (i < dr_length - 1) begin/end else if (i < ((dr_length - 1) ^ 2)) begin/
