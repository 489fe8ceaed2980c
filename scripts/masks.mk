# Mask list of an ECO against the release it was made on

MASK_LIST_BEFORE ?= $(BUILD_DIR)/pnr/6_final.gds
MASK_LIST_AFTER ?= $(BUILD_DIR)/eco/pnr/6_final.gds
MASK_LIST_OUT := $(BUILD_DIR)/eco/mask_list.txt
MASK_LIST_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3
MASK_LIST_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LIST = $(MASK_LIST_PYTHON) scripts/mask_list.py --threads 4 --allow "$(MASK_LIST_ALLOWED)"
MASK_LIST_TIME = /usr/bin/time -f 'mask_list: %e s wall, %M kB at most'

# Both layouts are read as they stand and neither is rebuilt, so a missing file fails the list.
.PHONY: mask_list mask_list_bad_input
mask_list:
	@mkdir -p $(BUILD_DIR)/eco
	$(MASK_LIST) $(MASK_LIST_BEFORE) $(MASK_LIST_AFTER) --out $(MASK_LIST_OUT)

# One cell moved
# The lowest nand2_1 of the before layout is moved four sites (1.92 um) to the right, which every
# base layer drawn in that cell must show. The same file on both sides must pass, once as make
# mask_list runs and once with every layer XORed flat, the slowest case.
MASK_LIST_BAD_DIR := $(BUILD_DIR)/mask_list_bad_input

define MASK_LIST_MOVE_CELL
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = [cell for cell in layout.top_cells() if not cell.is_leaf()][0]
nand = [instance for instance in top.each_inst() if instance.cell.name == "sg13g2_nand2_1"]
instance = min(nand, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
print(f"moved {instance.cell.name} at {instance.dtrans.disp} um by 1.92 um in x")
instance.transform(db.DTrans(4 * 0.48, 0))
layout.write(sys.argv[2])
endef
export MASK_LIST_MOVE_CELL

mask_list_bad_input:
	@mkdir -p $(MASK_LIST_BAD_DIR)
	@rm -f $(addprefix $(MASK_LIST_BAD_DIR)/,moved.txt same.txt same_flat.txt)
	$(MASK_LIST_PYTHON) -c "$$MASK_LIST_MOVE_CELL" $(MASK_LIST_BEFORE) $(MASK_LIST_BAD_DIR)/moved.gds
	@date -u '+mask_list_bad_input: run at %F %H:%M UTC'
	if $(MASK_LIST_TIME) -a -o $(MASK_LIST_BAD_DIR)/moved.txt $(MASK_LIST) $(MASK_LIST_BEFORE) \
	    $(MASK_LIST_BAD_DIR)/moved.gds --out $(MASK_LIST_BAD_DIR)/moved.txt; then \
	    echo "mask_list_bad_input: FAIL, the moved cell passed"; exit 1; fi
	@grep -q '^mask_list: FAIL, .* changed layers outside .*: Activ.drawing 1/0' $(MASK_LIST_BAD_DIR)/moved.txt \
	    || { echo "mask_list_bad_input: FAIL, the list failed without naming Activ"; exit 1; }
	$(MASK_LIST_TIME) -a -o $(MASK_LIST_BAD_DIR)/same.txt $(MASK_LIST) $(MASK_LIST_BEFORE) $(MASK_LIST_BEFORE) \
	    --out $(MASK_LIST_BAD_DIR)/same.txt
	$(MASK_LIST_TIME) -a -o $(MASK_LIST_BAD_DIR)/same_flat.txt $(MASK_LIST) $(MASK_LIST_BEFORE) \
	    $(MASK_LIST_BEFORE) --flat --out $(MASK_LIST_BAD_DIR)/same_flat.txt
	@grep -h -E '^mask_list: (PASS|FAIL|[0-9.]+ s wall)' \
	    $(addprefix $(MASK_LIST_BAD_DIR)/,moved.txt same.txt same_flat.txt)
	@echo "mask_list_bad_input: PASS"
