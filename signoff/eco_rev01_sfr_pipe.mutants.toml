# =============================================================================
# eco_rev01_sfr_pipe.mutants.toml   Mutants of metal revision 1, partition
# =============================================================================

# The revision's own configuration with the mutant draw held to the modules
# that the revision changes (sfr_pipe, sfr_cand_out and sfr_pipe_regs). The whole configuration's draw
# over every module places no mutant in the new logic. Only the mutants check
# is run from this file.
include = "signoff/eco_rev01_sfr_pipe.toml"

[[mutants.keep]]
module = "sfr_desc_in"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_key_select"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_hash"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_sketch_row"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_row_min"
reason = "unchanged by the revision; drawn over in the whole configuration's run"

[[mutants.keep]]
module = "sfr_admission"
reason = "unchanged by the revision; drawn over in the whole configuration's run"
