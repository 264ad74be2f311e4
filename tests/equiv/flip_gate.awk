# The second two-input AND becomes an OR of the same strength and threshold.
# The first now sits in the load buffer's pop decision, where the search saw
# the difference but found no trace for it within its 300 s.
/^ AND2x2_ASAP7_75t_(R|L|SL) / && ++count == 2 { sub(/AND2x2/, "OR2x2") }
{ print }
