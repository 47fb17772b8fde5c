# A hand-off SDC that leans on a file outside the hand-off.
1i\
source tpf_top.sdc
