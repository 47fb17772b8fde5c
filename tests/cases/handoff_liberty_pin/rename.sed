# pf_valid renamed, so that the model no longer matches the LEF.
s/pin("pf_valid")/pin("pf_valid_moved")/
