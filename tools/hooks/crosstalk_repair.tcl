# CROSSTALK REPAIR
# laypnr's repair_design also buffers nets that switching neighbours could slow, and nets
# that run far over hardened blocks, though no limit of the constraints asks for it.
# set_signoff_parts -noise_cures 0 leaves these out, and the database keeps the setting
# for the stages after. Whether a level does so is a layout setting (crosstalk_repair).
set_signoff_parts -noise_cures 0
