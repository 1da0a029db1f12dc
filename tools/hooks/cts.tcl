# laypnr settings of the clock tree stage

# No crosstalk buffering
# laypnr's repairs also buffer nets against crosstalk, which no limit of ours asks for. Even
# without its sign-off aim it cures resets, inputs of the SRAMs and wires over them. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
