# The netlist of one stage's database, so that the cell classes can tell which stage
# added each hold cell. It reads and writes nothing else.

set out $::env(OUT_DIR)
set stage $::env(STAGE)
read_db $out/$stage.odb
file mkdir $out/stages
write_verilog $out/stages/$stage.v
