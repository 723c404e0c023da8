# Generated document tables

PYTHON_EXE ?= python3
DOC_GENERATED_DIR = doc/generated
PORT_SLACK = $(PYTHON_EXE) scripts/port_slack.py
PORT_SLACK_MODES = func shift
PORT_SLACK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Port slack of each level from its sign-off folder
# The run name goes into the table, and the folder holds whatever sign-off
# ran last, so each name is given on the command line (CHANNEL_RUN, TOP_RUN)
# and never guessed. Run each after signoff run --record on the level's
# final layout.
CHANNEL_RUN ?=
TOP_RUN ?=

.PHONY: port-tables port-table-channel port-table-top port-slack-fault

port-tables: port-table-channel port-table-top

port-table-channel:
	@test -n "$(CHANNEL_RUN)" || \
	  { echo "port-tables: set CHANNEL_RUN to the run that wrote $(BUILD_DIR)/signoff/lpa_channel"; exit 1; }
	$(PORT_SLACK) lpa_channel $(BUILD_DIR)/signoff/lpa_channel --run $(CHANNEL_RUN) \
	  --output $(DOC_GENERATED_DIR)/ports_lpa_channel.rst

# The integration note carries a table of placeholders for the top until
# this file exists, and then includes it in their place.
port-table-top:
	@test -n "$(TOP_RUN)" || \
	  { echo "port-tables: set TOP_RUN to the run that wrote $(BUILD_DIR)/signoff/lpa_top"; exit 1; }
	$(PORT_SLACK) lpa_top $(BUILD_DIR)/signoff/lpa_top --run $(TOP_RUN) \
	  --output $(DOC_GENERATED_DIR)/ports_lpa_top.rst

# Damaged sign-off table
# Every mode and corner reads the same excerpt of channel-route-5's table,
# in which one slack row has lost the tab before its endpoint. The script
# must stop on that row, and on nothing else.
PORT_SLACK_FAULT_DIR = $(BUILD_DIR)/docs/port_slack_fault
PORT_SLACK_FAULT_SAYS = sta.tsv:15: slack row has 6 fields, not 7

port-slack-fault:
	rm -rf $(PORT_SLACK_FAULT_DIR)
	for mode in $(PORT_SLACK_MODES); do \
	  for corner in $(PORT_SLACK_CORNERS); do \
	    mkdir -p $(PORT_SLACK_FAULT_DIR)/timing/$$mode/$$corner && \
	    cp tests/cases/port_slack_bad.tsv $(PORT_SLACK_FAULT_DIR)/timing/$$mode/$$corner/sta.tsv || exit 1; \
	  done; \
	done
	@status=0; \
	$(PORT_SLACK) lpa_channel $(PORT_SLACK_FAULT_DIR) --run channel-route-5 --output $(PORT_SLACK_FAULT_DIR)/ports.rst \
	  2>$(PORT_SLACK_FAULT_DIR)/port_slack.log || status=$$?; \
	cat $(PORT_SLACK_FAULT_DIR)/port_slack.log; \
	if [ $$status = 0 ]; then \
	  echo "port-slack-fault: FAIL the damaged table was read without an error"; exit 1; \
	fi; \
	if [ -e $(PORT_SLACK_FAULT_DIR)/ports.rst ]; then \
	  echo "port-slack-fault: FAIL a table was written from the damaged input"; exit 1; \
	fi; \
	grep -qF "FAIL $(PORT_SLACK_FAULT_DIR)/timing/func/slow_1p08V_125C/$(PORT_SLACK_FAULT_SAYS)" \
	  $(PORT_SLACK_FAULT_DIR)/port_slack.log || \
	  { echo "port-slack-fault: FAIL the script stopped, but not on the damaged row"; exit 1; }; \
	echo "port-slack-fault: pass, the damaged row stopped the script with status $$status"
