# Commands of the clock gate proofs (scripts/gate_proof.mk): gatesyn builds
# the unit and writes a reference of each RTL, and eqcheck proves the netlist
# equal to both references from reset
GATE_PROOF_VERSION = $(shell gatesyn --version; eqcheck --version)
GATE_PROOF_TOOL_FILES = tools/gate_proof.mk tools/eqcheck/gate_proof.yaml.in
GATE_PROOF_BUDGET_S := 600
GATE_PROOF_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/$(MACRO).lef

# Netlist of the unit, with its registers under their RTL names
# $(1): folder, $(2): top, $(3): sources
define GATE_PROOF_SYNTH
rm -rf $(1); mkdir -p $(1)
gatesyn --top $(2) $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --lef ,$(GATE_PROOF_LEF)) --threads $(THREADS) \
  --same-polarity --registers keep --stages $(1)/stages -o $(1)/$(2).v $(3) > $(1)/synth.log 2>&1 \
  || { tail -n 20 $(1)/synth.log; exit 1; }
endef

# Netlist against one RTL. eqcheck runs in the real path of the folder with
# its inputs in in/, and its exit code becomes the word in result.txt: equal
# (0), different (1) or not decided (anything else).
# $(1): folder, $(2): top, $(3): sources of the reference, $(4): netlist folder
define GATE_PROOF_CHECK
rm -rf $(1); mkdir -p $(1)/in
gatesyn ref --top $(2) $(addprefix --lib ,$(SLOW_LIBERTY)) --findings $(1)/in/ref.v.found --threads $(THREADS) \
  -o $(1)/in/ref.v $(3) > $(1)/reference.log 2>&1 || { tail -n 20 $(1)/reference.log; exit 1; }
cp $(4)/$(2).v $(1)/in/net.v; cp -r $(4)/stages $(1)/in/stages
sed -e "s|@TOP@|$(2)|g" -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|; s|,\]|]|" \
  -e "s|@BUDGET@|$(GATE_PROOF_BUDGET_S)|" tools/eqcheck/gate_proof.yaml.in > $(1)/job.yaml
cd $$(realpath $(1)); status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
  case $$status in 0) word=equal ;; 1) word=different ;; *) word="not decided (exit $$status)" ;; esac; \
  echo "$$word" > result.txt; echo "$(1): $$word"; grep -m 1 -o 'Verdict: .*' run.log || tail -n 5 run.log
endef
