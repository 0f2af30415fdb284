# Sardoal-CDP production stepping targets

# Revised clock budget
# Hold uncertainty rises to 60 ps on every clock in every mode, at both corners, and setup keeps
# 220 ps. Being first, this entry binds the uncertainty of every clock. The 0.75 ns transition
# limit is set by the stepping's constraints, which the electrical check reads.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.22]
