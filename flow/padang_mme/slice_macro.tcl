# ============================================================================
# slice_macro.tcl
# Reads the slice instances back as the hardened macro
# ============================================================================

# The top passes PE_ROWS to its slices, so hierarchy derives a copy of
# mme_slice for that value, and the flow's blackbox, which names mme_slice,
# no longer applies. The hardened slice is built at 6 rows, so the copy for
# 6 rows becomes the macro again, and a top of any other size stops here.
set hardened "\$paramod\\mme_slice\\PE_ROWS=s32'00000000000000000000000000000110"

select -assert-mod-count 1 $hardened
blackbox $hardened
yosys rename $hardened mme_slice
chtype -map $hardened mme_slice
select -assert-count 8 padang_mme/t:mme_slice
select -assert-count 8 padang_mme/t:*mme_slice*
