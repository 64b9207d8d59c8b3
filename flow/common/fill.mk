# Fill cells of the partitions' detailed routing stage

# Fill, decap first, in every flavour in use: the rows carry each flavour's
# implant, and filler placement wants a filler of the flavour beside each gap
# (DPL-0050 otherwise).
FILL_KINDS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,L R SL,$(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_$(vt)))
