name = "eunice_arq"
patience = 4
include = ["signoff/eunice_arq.limits.toml", "signoff/eunice_arq.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eunice_arq/fix/synth.v"
odb = "build/eunice_arq/fix/final.odb"
gds = "build/eunice_arq/fix/final.gds"

# counter copy

[[crossing]]
scheme = "qualified"
from = ["stat_pair_index[*]_reg", "stat_pair[*]_reg", "stat_next_seq[*]_reg", "stat_file_held_reg", "stat_holdoff_reg"]
reason = "the counter pair with its own index, the sequence mirror and the status bits are held while stat_req is high, and the ring loads them only on the synchronized request"

# functional ECO on release 2.0's routed layout

[frozen]
start = "build/eunice_arq/final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["stat_pair_index*"]
reason = "release 2.1 changes only the cones that the two fixes touch. The three stat_pair_index registers are added: they carry the counter pair's own index, join the clock tree of the counter copy's clock gate and one scan chain. The gates listed by name fed only the replaced read_valid and pair-enable cones, and were removed with them."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 590
