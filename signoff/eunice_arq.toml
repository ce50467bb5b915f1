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
from = ["stat_pair_index[*]_reg", "stat_pair[*]_reg", "stat_next_seq[*]_reg", "stat_file_held_reg", "stat_holdoff_reg"]
reason = "the counter pair with its own index, the sequence mirror and the status bits are held while stat_req is high, and the ring loads them only on the synchronized request"

# outline and pins of release 2.1, which the top level has integrated

[frozen]
start = "signoff/eunice_arq_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a new implementation of release 2.1's RTL inside the abstract that the top level has already integrated, so the die, the core and every pin keep their shapes, places and order, while placement and the clock tree are new"

# area and power recovery against release 2.1 (run R6: 39.88 mW, 1,066,381 um2)

[[goal]]
figure = "power_mw"
max = 35.9

[[goal]]
figure = "cell_area_um2"
max = 1013000

# planted design faults that the bench must catch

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
