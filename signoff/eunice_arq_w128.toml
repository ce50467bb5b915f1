patience = 6
include = ["signoff/eunice_arq_w128.limits.toml", "signoff/eunice_arq.common.toml"]
design = "designs/eunice_arq_w128.json"

[files]
synth = "build/eunice_arq_w128/synth.v"
odb = "build/eunice_arq_w128/final.odb"
gds = "build/eunice_arq_w128/final.gds"

# counter copy

[[crossing]]
scheme = "qualified"
from = ["stat_pair_index[*]_reg", "stat_pair[*]_reg", "stat_next_seq[*]_reg", "stat_file_held_reg", "stat_holdoff_reg"]
reason = "the counter pair with its own index, the sequence mirror and the status bits are held while stat_req is high, and the ring loads them only on the synchronized request"

# the outline frozen at the derivative's RTL freeze (2,631.84 x 1,644.30 um, flow/eunice_arq_w128.tcl) is a goal
# of the locked limits, which the floorplan stage builds and never grows

# the default block's power goal, since the block's share of the modem's power does not grow with the reach

[[goal]]
figure = "power_mw"
max = 35.9

# planted design faults that the bench must catch at the planned window

[[fault]]
name = "mark_prev_stuck"
patch = "tests/cases/mark_prev_stuck.patch"
fails = "bench"

[[fault]]
name = "timeout_bit_stuck"
patch = "tests/cases/timeout_bit_stuck.patch"
fails = "bench"

[[fault]]
name = "bank_fixed_priority"
patch = "tests/cases/bank_fixed_priority.patch"
fails = "bench"

[[fault]]
name = "resend_before_new"
patch = "tests/cases/resend_before_new.patch"
fails = "bench"
