# Own steps inside the ORFS make session

.PHONY: gp-checks place-report views eco-route

# Hold the globally placed design to the flow's checks
# Shift mode is left to sign-off's early run: with scan_en held high, OpenSTA
# passes no clock edge through the clock gates, so their flops read as
# unconstrained here.
GP_CHECK_MODES ?= flow func
gp-checks:
	set -o pipefail; for mode in $(GP_CHECK_MODES); do \
	  CHECK_MODE=$$mode $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/gp_checks.tcl \
	    2>&1 | tee $(LOG_DIR)/3_3_gp_checks_$$mode.log || exit 1; \
	done

# Report timing, cells, utilization and a picture of the placed design
REPORT_PICTURE_WIDTH ?= 600
place-report:
	set -o pipefail; REPORT_PICTURE=$(REPORTS_DIR)/$(or $(REPORT_STAGE),3_place).png \
	  REPORT_PICTURE_WIDTH=$(REPORT_PICTURE_WIDTH) $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/place_report.tcl \
	  2>&1 | tee $(LOG_DIR)/$(or $(REPORT_STAGE),3_place)_report.log

# Write the partition's views, one corner a session
views:
	set -o pipefail; for corner in slow fast typical; do \
	  CORNERS=$$corner $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/abstract.tcl \
	    2>&1 | tee $(LOG_DIR)/views_$$corner.log || exit 1; \
	done

# Run a scripted ECO round on the routed database: 5_route.odb in,
# 6_1_fill.odb out, which ORFS's finish then reports and streams
eco-route:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; ($(TIME_CMD) $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/flow/common/eco_route.tcl) \
	  2>&1 | tee $(LOG_DIR)/6_0_eco_route.log
