# ABSTRACT
# The parent's view of the routed block. The files in mk/ are read in name order, so the
# defaults of mk/flow.mk and mk/handoff.mk are not set yet when the rules below are read.
FLOW_DIR ?= build/flow
HANDOFF_DIR ?= build/handoff
ABSTRACT_LEF = $(HANDOFF_DIR)/$(TOP)_abstract.lef

# Cells and signal wiring sit on li1 to met4, which are obstructed over the whole die.
# met5 carries the supply straps alone and is drawn as they are.
ABSTRACT_COVER_LAYERS := li1 met1 met2 met3 met4
ABSTRACT_SUPPLY_LAYER := met5
# The parent's router must reach every signal pin on these layers.
ABSTRACT_PARENT_LAYERS := met1-met5
ABSTRACT_LAYERS = --cover $(ABSTRACT_COVER_LAYERS) --supply-layer $(ABSTRACT_SUPPLY_LAYER)

$(HANDOFF_DIR)/$(TOP)_abstract.lef: $(FLOW_DIR)/8_eco.def flow/abstract_lef.py $(TECH_DIR)/tech.mk
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) flow/abstract_lef.py --def $< --tech-lef $(CELL_TECH_LEF) --lef $(CELL_LEFS) $(MEMORY_LEFS) \
	    --top $(TOP) $(ABSTRACT_LAYERS) --output $@ > $(HANDOFF_DIR)/abstract.log 2>&1 \
	    || { cat $(HANDOFF_DIR)/abstract.log; exit 1; }
	cat $(HANDOFF_DIR)/abstract.log
	wc -c $@

# CHECK
# Against the pin file and the routed DEF, and read back by openroad with the kit's
# technology LEF.
.PHONY: abstract check-abstract
abstract: $(HANDOFF_DIR)/$(TOP)_abstract.lef

check-abstract: $(HANDOFF_DIR)/$(TOP)_abstract.lef $(HANDOFF_DIR)/$(TOP)_pins.csv $(FLOW_DIR)/8_eco.def scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_LEF) --pins $(HANDOFF_DIR)/$(TOP)_pins.csv \
	    --def $(FLOW_DIR)/8_eco.def --tech-lef $(CELL_TECH_LEF) --top $(TOP) $(ABSTRACT_LAYERS) \
	    --parent-layers $(ABSTRACT_PARENT_LAYERS) --openroad '$(OPENROAD)' > $(HANDOFF_DIR)/check_abstract.log 2>&1 \
	    && status=0 || status=$$?; grep -h 'FAIL\|items' $(HANDOFF_DIR)/check_abstract.log || tail -20 $(HANDOFF_DIR)/check_abstract.log; \
	    exit $$status
