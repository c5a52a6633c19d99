# KEEP THE SOLVER'S REPLICATED REGISTERS
# Each group of processing elements has its own copy of the discrepancy, the
# partner and the update select. The copies have equal inputs, so opt_merge
# would fold them back into one heavily loaded register. Mark their flip-flops
# keep before flattening, and stop if a pattern finds none.
foreach pattern $::env(KES_COPY_REGS) {
  select -set copies fme_kes*/w:$pattern %ci1 fme_kes*/t:\$*dff* %i
  select -assert-min 1 @copies
  setattr -set keep 1 @copies
}
select -clear
