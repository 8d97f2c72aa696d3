# =============================================================================
# eco_rev01_sfr_top.mutants.toml   Mutants of metal revision 1, top
# =============================================================================

# The revision's own configuration with the mutant draw held to the modules
# that the revision changes (sfr_top, sfr_csr and sfr_export). The whole configuration's draw
# over every module places no mutant in the new logic. Only the mutants check
# is run from this file.
include = "signoff/eco_rev01_sfr_top.toml"

[[mutants.keep]]
module = "sfr_collector"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_counter"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_epoch"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_flow_engine"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_heap"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_pipe"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_reg_bridge"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_reset_ctrl"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_strip"
reason = "unchanged by the revision; drawn over in the whole configuration's run"
