# Cells and flops per unit of a Yosys stat report, one line each: unit, cells, flops
.modules
| to_entries[]
| select(.key | test("clock_gate|_ram") | not)
| [(.key | ltrimstr("\\") | split("$") | last),
   .value.num_cells,
   ([.value.num_cells_by_type | to_entries[] | select(.key | test("DFF")) | .value] | add // 0)]
| @tsv
