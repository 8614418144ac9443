# power and static IR reports that go with the hand-off views
HANDOFF_SOURCE ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_LANE_STAGE ?= 6_antenna
HANDOFF_TOP_STAGE ?= 6_hold

.PHONY: handoff-reports
handoff-reports:
	flow/handoff/reports.sh $(HANDOFF_SOURCE) $(HANDOFF_OUT) $(HANDOFF_LANE_STAGE) $(HANDOFF_TOP_STAGE)
