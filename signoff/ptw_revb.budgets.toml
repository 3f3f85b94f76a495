# Revision B's port budgets. This file comes ahead of the locked limits in signoff/ptw_revb.toml, so
# for each port the first entry here binds; the locked entries still hold every other limit.

[[timing.port]]
name = ["core*_req_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["core*_rsp_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["l2_req_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["l2_rsp_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
