# the pair input register's valid bit loses its reset
/^      ir_valid <= 1'b0;$/d
