# Own checks of a layout

DB ?= $(FLOW_BUILD)/final/bromo_rte.def
CHECK_DIR ?= $(FLOW_BUILD)/checks
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
CHECK_THREADS ?= 4
MAX_INSERTION_PS ?= 380
MAX_SKEW_PS ?= 60

# Parasitics of a routed layout; the kit has one set of RC rules, so one extraction serves both corners
SPEF_SS ?=
SPEF_FF ?= $(SPEF_SS)

# Read the DEF written beside a database, because the router's databases have a newer schema than OpenROAD reads
CHECK_LAYOUT = $(patsubst %.odb,%.def,$(DB))

.PHONY: clock-report check-cells

# Report the clock per sink group at each corner, in one session per corner and mode,
# and fail once all four have run
clock-report:
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_LAYOUT) || { echo "clock-report: no layout $(CHECK_LAYOUT)"; exit 1; }
	@status=0; \
	for entry in SS:$(SPEF_SS) FF:$(SPEF_FF); do \
	  corner=$${entry%%:*}; \
	  for mode in func shift; do \
	    echo "clock-report: $(CHECK_LAYOUT) at $$corner in mode $$mode"; \
	    log=$(CHECK_DIR)/clock_report_$${corner}_$$mode.log; \
	    CLOCK_LAYOUT=$(CHECK_LAYOUT) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SPEF=$${entry#*:} \
	      CLOCK_REPORT_DIR=$(CHECK_DIR) CLOCK_HANDOFF_DIR=$(HANDOFF_DIR) CLOCK_THREADS=$(CHECK_THREADS) \
	      CLOCK_MAX_INSERTION_PS=$(MAX_INSERTION_PS) CLOCK_MAX_SKEW_PS=$(MAX_SKEW_PS) \
	      openroad -exit -no_init scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(clock_report:|PASS|FAIL|CLOCK|  miss:)" $$log | head -n 40; \
	  done; \
	done; \
	exit $$status

# Check the threshold mix, hold buffer area, utilization and outline
check-cells:
	@test -f $(CHECK_LAYOUT) || { echo "check-cells: no layout $(CHECK_LAYOUT)"; exit 1; }
	@openroad -python -exit -no_init scripts/check_cells.py --def $(CHECK_LAYOUT) --max-utilization $(MAX_UTILIZATION) \
	  | grep -E "^(check_cells:|PASS|FAIL|[0-9]+ passed)"; test $${PIPESTATUS[0]} -eq 0
