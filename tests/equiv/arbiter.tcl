# REFERENCE AND DESIGN
# Both files hold a module named emb_request_arbiter, so each is read alone
# and renamed before the next.
foreach {name file} [list gold $::env(EQUIV_REFERENCE) gate $::env(EQUIV_DESIGN)] {
  yosys read_slang --top emb_request_arbiter rtl/common/emb_pkg.sv $file
  yosys hierarchy -top emb_request_arbiter
  yosys proc
  yosys memory
  yosys opt_clean
  yosys rename emb_request_arbiter $name
  yosys design -stash $name
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate

# PROOF
# Registers are paired by name. With every pair proved equal, the next-state
# and output functions agree from any common state, and so from reset.
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
