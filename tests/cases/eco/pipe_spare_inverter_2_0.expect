# =============================================================================
# pipe_spare_inverter_2_0.expect   Inverted address bit 0 after the trial edits
# =============================================================================

eco_address_0_n = not old('net5408')
