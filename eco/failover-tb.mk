# ----------------------------------------------------------------------
# failover-tb.mk    Testbench of the failover revision
# ----------------------------------------------------------------------

REV2_TB       := $(BUILD)/tb-rev2
REV2_TB_PATCH := eco/failover-tb.patch

.PHONY: rev2-bench-copy rev2-bench

# The bench is patched in a copy, as the RTL is, and must apply exactly.
rev2-bench-copy: rev2-rtl
	rm -rf $(REV2_TB)/tb $(REV2_TB)/model $(REV2_TB)/macros $(REV2_TB)/build
	mkdir -p $(REV2_TB)
	cp -r tb model $(REV2_TB)/
	ln -s $(CURDIR)/macros $(REV2_TB)/macros
	patch -p1 -d $(REV2_TB) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  --reject-file=- < $(REV2_TB_PATCH) > $(REV2_TB)/patch.log
	! grep -Ei 'offset|fuzz|fail|reject' $(REV2_TB)/patch.log
	cat $(REV2_TB)/patch.log

# The copy runs every base run and the failover runs on the patched RTL
rev2-bench: rev2-bench-copy
	RTL_DIR=$(CURDIR)/$(REV2_RTL) BUILD_DIR=$(CURDIR)/$(REV2_TB)/build $(REV2_TB)/tb/run.sh
