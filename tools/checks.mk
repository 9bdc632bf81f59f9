# simulator runs of the project's own checks, each in its work folder
# $(call scan_simulation,folder,log)
scan_simulation = (cd $(1) && poppy sim -f files.f --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 > $(abspath $(2)) 2>&1)

# $(call xprop_simulation,folder,file list,top,log,plusargs)
xprop_simulation = (cd $(1) && poppy sim -f $(abspath $(2)) --top $(3) --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 $(5) \
  > $(abspath $(4)) 2>&1)
