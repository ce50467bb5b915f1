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
except = [
  "stat_pair_index*",
  "_53544_", "_53546_", "_53651_", "_53671_", "_53673_", "_53674_", "_53675_", "_53676_",
  "_53677_", "_55754_", "_55755_", "_55756_", "_55759_", "_55761_", "_55762_", "_55763_",
  "_55765_", "_55895_", "_59612_", "_59613_", "_59614_", "_59615_", "_59616_", "_59617_",
  "_59629_", "_59630_", "_59631_", "_59633_", "_59635_", "_59636_", "_59637_", "_59638_",
  "_59640_", "_59641_", "_59729_", "_59733_", "_59737_", "_59738_", "_59739_", "_59743_",
  "_59890_", "_59908_", "_59910_", "_59911_", "place21332", "place21817", "place21964",
]
reason = "release 2.1 changes only the cones that the two fixes touch. The three stat_pair_index registers are added: they carry the counter pair's own index, join the clock tree of the counter copy's clock gate and one scan chain. The 44 gates and three repair buffers listed by name fed only the replaced read_valid and pair-enable cones, so the patch removed them with those cones. New gates, buffers and tie cells are named patch_* and join no clock tree."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 590
