# Pinner-OHT narrow-memory derivative, back-end settings

NARROW_BACKEND_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# The product's settings on the derivative's layout settings
LAYOUT_SETTINGS := $(NARROW_BACKEND_DIR)/config.mk
include $(NARROW_BACKEND_DIR)/../backend_config.mk

# Each SRAM's target clock arrival and its windows
export SRAM_CLOCK_CONFIG = $(NARROW_BACKEND_DIR)/sram_clock.cfg
