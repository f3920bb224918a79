# Host port unit testbenches.
HOST_TEST_BUILD := $(BUILD)/host-test
MAC_TEST_RTL ?= rtl/top/gray_pointer.sv rtl/top/gray_receiver.sv rtl/top/reset_generator.sv rtl/host/mdio_master.sv \
  rtl/host/eth_mac.sv
MAC_TEST_TB := tb/unit/host/mdio_phy.sv tb/unit/host/tb_eth_mac.sv tb/unit/host/tb_eth_mac_cases.svh

host_test_hash = $(shell scripts/content_hash.sh $(1))

.PHONY: mac-test
test: mac-test

# MAC UNIT TESTBENCH
MAC_TEST_SIM := $(HOST_TEST_BUILD)/mac-$(call host_test_hash,$(MAC_TEST_RTL) $(MAC_TEST_TB) mk/host_test.mk)

$(MAC_TEST_SIM)/tb:
	ls $(MAC_TEST_RTL) > /dev/null
	mkdir -p $(@D)
	verilator --binary --timing -j 3 --no-sched-zero-delay -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module tb_eth_mac -Itb/unit/host -Mdir $(@D) -o tb $(MAC_TEST_RTL) tb/unit/host/mdio_phy.sv \
	  tb/unit/host/tb_eth_mac.sv > $(@D)/verilator.txt

# The second run has the PHY clock 500 ppm slow instead of fast, the PHY's MDIO output at the end of its 300 ns
# window and the bus request held high from one access into the next. It leaves out the BMSR poll, which takes
# most of the first run's time.
mac-test: $(MAC_TEST_SIM)/tb
	$(MAC_TEST_SIM)/tb +verilator+seed+1 | tee $(MAC_TEST_SIM)/run1.txt
	grep -q "^PASS tb_eth_mac" $(MAC_TEST_SIM)/run1.txt
	$(MAC_TEST_SIM)/tb +verilator+seed+2 +rx_half=4002 +mdio_delay=290000 +access_gap=0 +skip_poll | tee $(MAC_TEST_SIM)/run2.txt
	grep -q "^PASS tb_eth_mac" $(MAC_TEST_SIM)/run2.txt
