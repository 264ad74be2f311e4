# the first two-input AND becomes an OR of the same strength and threshold
0,/^ AND2x2_ASAP7_75t_\(R\|L\|SL\) /s// OR2x2_ASAP7_75t_\1 /
