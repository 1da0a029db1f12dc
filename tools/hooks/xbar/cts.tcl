# laypnr settings of the top's clock tree stage

# No crosstalk buffering
# As in the partitions: laypnr's repairs would otherwise buffer nets against crosstalk, which no
# limit of ours asks for. The database keeps the setting for the routing stage.
set_signoff_parts -noise_cures 0
