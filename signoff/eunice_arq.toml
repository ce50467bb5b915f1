patience = 4
include = ["signoff/eunice_arq.limits.toml", "signoff/eunice_arq.common.toml"]
design = "design.json"

[files]
synth = "build/eunice_arq/synth.v"
odb = "build/eunice_arq/final.odb"
gds = "build/eunice_arq/final.gds"

# counter copy

[[crossing]]
scheme = "qualified"
from = ["stat_index[*]_reg", "stat_pair[*]_reg", "stat_next_seq[*]_reg", "stat_file_held_reg", "stat_holdoff_reg"]
reason = "the counter pair, its index, the sequence mirror and the status bits are held while stat_req is high, and the ring loads them only on the synchronized request"
