# =============================================================================
# top_resize.tcl   Trial timing ECO on the top's worst setup path
# =============================================================================

# Faster threshold flavour for the LVT gates on the path into clockgate$_25.
# The x2 drives of these AND-OR gates are slower at loads under 1 fF.
replace_cell _28008_ AO221x1_ASAP7_75t_SL
replace_cell _28015_ AO32x1_ASAP7_75t_SL
replace_cell _28016_ OA21x2_ASAP7_75t_SL
replace_cell _28017_ OA211x2_ASAP7_75t_SL
replace_cell _28038_ AO32x1_ASAP7_75t_SL

# The loads of net1686 with over 500 ps of setup slack go behind a buffer
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins {_26975_/A2 _26975_/B1 _27146_/C1 _27261_/B2} \
    -buffer_name eco_buf -net_name eco_net1686
