Release 1.0 sources of the register port
========================================

These four files are ``rtl/hyrrokkin_lz.sv``, ``rtl/lz_apb_bridge.sv``,
``rtl/lz_apb_regs.sv`` and ``rtl/lz_sync.sv`` exactly as released in 1.0
(commit e8c8d0f), written by ``git show e8c8d0f:rtl/NAME``. The flow
synthesizes them in place of their namesakes to rebuild the release 1.0
layout, which is the start of the functional ECO of release 1.1. Every other
source of that layout is unchanged since 1.0. ``make base_rtl_check``
compares them with the release commit when the history is present.
