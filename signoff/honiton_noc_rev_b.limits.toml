# Honiton-NoC, revision B: the east budgets of the specification's change order. This file is included
# ahead of the revision A limits, so that its named entry binds the east ports first.

# East edge: memory controller, farther away
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.645]
