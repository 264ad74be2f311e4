# the issue register's valid bit loses its reset
/^      ir_valid_next = 1'b0;$/d
