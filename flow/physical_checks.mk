# Physical checks on the top

PYTHON_EXE ?= python3
KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CHECK_DIR = $(TOP_DIR)/checks

# TopMetal2 wide-line spacing on the power grid
# A database is written out as DEF and read with the LEFs it was built from.
TM2_LAYOUT ?= $(TOP_DIR)/2_pdn.odb
TM2_LEFS = \
  $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  views/lpa_phy.lef \
  $(CHANNEL_VIEW_DIR)/lpa_channel.lef

# PHY supply drop and current density
# A DEF input is read with the kit's technology LEF and the PHY's own.
PHY_SUPPLY_DB ?= $(TOP_DIR)/3_place.odb
PHY_SUPPLY_ENV = \
  CHECK_DB=$(PHY_SUPPLY_DB) \
  TECH_LEF=$(KIT_TECH_LEF) \
  DEF_LEFS="$(KIT_TECH_LEF) views/lpa_phy.lef" \
  PHY_SUPPLY_CURRENT=0.040 \
  PHY_SUPPLY_VOLTAGE=1.2 \
  PHY_SUPPLY_DROP_PCT=2.0

# Top floorplan
# The targets are typed apart from the flow's settings, so that a wrong
# setting is caught here rather than repeated. The keep-outs follow TOP_ENV
# on the command line and override its values. The database is not a
# prerequisite, so that the check never rebuilds the top over the database
# it is given, and a missing one fails the check.
TOP_CHECK_DB ?= $(TOP_DIR)/3_place.odb
TOP_REGION_DB ?= $(TOP_DIR)/2_floorplan.odb
TOP_CHECK_ENV = \
  CHECK_DB=$(TOP_CHECK_DB) \
  ASPECT_RANGE="1.52 1.68" \
  CHANNEL_MAX=40 \
  MACRO_KEEPOUT=10 \
  PHY_KEEPOUT=20 \
  EGRESS_BAND=40 \
  REGION_NAME=top_logic \
  REGION_DB=$(TOP_REGION_DB) \
  UTILIZATION_TARGET=53 \
  UTILIZATION_TOLERANCE=3 \
  CAPTURE_REACH=30 \
  PARTITIONS="u_channel0 north-west R0 u_channel1 south-west MX u_channel2 north-east MY u_channel3 south-east R180" \
  PHY="u_phy R0" \
  EGRESS_PAIRS="{u_egress/g_lane[0].u_high/u_macro R0 u_egress/g_lane[0].u_low/u_macro MX} \
    {u_egress/g_lane[1].u_high/u_macro R0 u_egress/g_lane[1].u_low/u_macro MX}" \
  PIN_SIDES="{nand_* west off-phy} {rec_* east} {trig_* east} {apb_p* north channel} \
    {clk south channel} {rst_n south channel} {apb_clk south channel} {apb_rst_n south channel} \
    {scan_en south channel} {test_mode south channel} {scan_in* south channel} {scan_out* south channel} \
    {phy_vdda west} {phy_vssa west}" \
  LIMITS=signoff/lpa_top.limits.toml

.PHONY: check-tm2 check-phy-supply check-floorplan-top

check-tm2: $(TM2_LAYOUT)
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< --work $(CHECK_DIR) \
	  $(addprefix --lef ,$(TM2_LEFS)) 2>&1 | tee $(CHECK_DIR)/check_tm2_spacing.log

check-phy-supply: $(PHY_SUPPLY_DB)
	mkdir -p $(CHECK_DIR)
	env $(PHY_SUPPLY_ENV) $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_phy_supply.tcl 2>&1 \
	  | tee $(CHECK_DIR)/check_phy_supply.log

# The region's utilization is read from the floorplan's database, in a
# session of its own, and every other target from the placed one.
check-floorplan-top:
	mkdir -p $(CHECK_DIR)
	status=0; \
	env $(TOP_ENV) $(TOP_CHECK_ENV) $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_region_utilization.tcl 2>&1 \
	  | tee $(CHECK_DIR)/check_region_utilization.log || status=1; \
	env $(TOP_ENV) $(TOP_CHECK_ENV) $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_top_floorplan.tcl 2>&1 \
	  | tee $(CHECK_DIR)/check_top_floorplan.log || status=1; \
	exit $$status

# PHY keep-out and routing over the PHY
# The keep-out is typed here apart from the flow's settings. The database is
# not a prerequisite, so that a missing one fails the check.
PHY_KEEPOUT_DB ?= $(TOP_DIR)/6_final.odb
PHY_KEEPOUT_ENV = \
  CHECK_DB=$(PHY_KEEPOUT_DB) \
  PHY_INSTANCE=u_phy \
  PHY_MASTER=lpa_phy \
  PHY_KEEPOUT=20 \
  OFFENDERS_SHOWN=10

.PHONY: check-phy-keepout check-phy-keepout-faults

check-phy-keepout:
	mkdir -p $(CHECK_DIR)
	env $(PHY_KEEPOUT_ENV) $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_phy_keepout.tcl 2>&1 \
	  | tee $(CHECK_DIR)/check_phy_keepout.log

# Every fault is planted in a copy of the same database, and the check must
# also pass on an unchanged copy.
check-phy-keepout-faults:
	mkdir -p $(CHECK_DIR)
	env $(PHY_KEEPOUT_ENV) FAULT_DB=$(PHY_KEEPOUT_DB) OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/phy_keepout_faults.tcl 2>&1 \
	  | tee $(CHECK_DIR)/phy_keepout_faults.log
