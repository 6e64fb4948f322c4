.. Written by tools/handoff/manifest.py from build/handoff; do not edit.

=================
Hand-off manifest
=================

``make handoff`` wrote these views from the release run of 13da982 (release 1.1), whose databases one make
signoff built from a clean checkout, at commit 13da982 with uncommitted changes. Their sources are named from
``build``. The SPEF files of a level come from one extraction with rcx_patterns.rules, the platform's only
rule set, with capacitance times 1.12 at the slow corner and 0.88 at the fast corner. Every view was read
back: 22 read cleanly, 0 failed.

.. list-table::
   :header-rows: 1

   * - database
     - bytes
     - sha256
   * - ``fde_stream/final.odb``
     - 117,619,803
     - ``954c573727e13690238172808e45887ee651e643ef0a970e2d4220fa2751cbf9``
   * - ``jarrah_chip_eco/final.odb``
     - 133,502,686
     - ``6add407e2e5536bad64e70a26deaaaa49019ede729fca7752bc6494b33e82316``

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
     - written from
   * - ``fde_stream/fde_stream.fast_1p32V_m40C.lib``
     - 50,341
     - ``e84ff426d5b17d2e7161f4e9c9ecc01b2d8992689ab83c14e865a2ba017edb69``
     - ``fde_stream/views/fast/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.fast_1p32V_m40C.spef``
     - 43,492,081
     - ``9d2ef509d3be5510b1b46b263f793ab15a6020484593dd5b9f305df360422c62``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.func.sdc``
     - 5,535
     - ``c3a17de780b234d8701c001f3a93e3104f1bd504607e615db5b3b774fb49a0cc``
     - ``constraints/fde_stream.func.sdc`` and ``fde_stream/final.odb``, tools/handoff/sdc.tcl
   * - ``fde_stream/fde_stream.gds``
     - 61,279,184
     - ``07da28e5fbdd6106f94a338c72787b55bd7ab47dbd3cf8d6a795c63af4fe0047``
     - ``fde_stream/final.gds``, copied
   * - ``fde_stream/fde_stream.lef``
     - 15,531
     - ``0f57c435c32387749035766de53571934a5e77c9f595c540207e6f56dfe0ef2c``
     - ``fde_stream/views/fde_stream.lef``, copied
   * - ``fde_stream/fde_stream.pg.v``
     - 8,550,424
     - ``12fe5b02fb1dc2f093b38a88c3962cd7c5e9f2878573ae2f64dad2dac61e18a1``
     - ``fde_stream/final.odb``, write_verilog -include_pwr_gnd
   * - ``fde_stream/fde_stream.shift.sdc``
     - 3,400
     - ``02e34d599709bd1f503ce3816ecc4a897018abe41d73ac4f24d9a220d3ff288d``
     - ``constraints/fde_stream.shift.sdc`` and ``fde_stream/final.odb``, tools/handoff/sdc.tcl
   * - ``fde_stream/fde_stream.slow_1p08V_125C.lib``
     - 50,340
     - ``43cfee6ae7bcfa69bb23d33af98ebe8a60a1d02062268b874cc5add61ed9e6e8``
     - ``fde_stream/views/slow/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.slow_1p08V_125C.spef``
     - 43,471,267
     - ``2c899bf6ed241cb1781c8f3af5e10c56ade922b55b50a50072c3ffbfeb104ac7``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.typ_1p20V_25C.lib``
     - 50,339
     - ``3d8a58a9630009a559a97e713a10604edda5d734898e10c7b4e114ba75ec25e5``
     - ``fde_stream/views/typ/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.typ_1p20V_25C.spef``
     - 43,488,104
     - ``7289c7adf462fc87360c0dace3a56e58e5889f84ed9d122aae70ec01412da05a``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.v``
     - 7,160,067
     - ``ec6d0796b162e8e13a3c984d1ea31e3bafcc6c21891356378f495ddb110a822c``
     - ``fde_stream/final.odb``, write_verilog
   * - ``jarrah_chip/jarrah_chip.fast_1p32V_m40C.spef``
     - 40,401,785
     - ``92cef8bb6a67f775ac318872fda474d92f771523475db5380d0ffeee612f3c1a``
     - ``jarrah_chip_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.func.sdc``
     - 6,301
     - ``c16ae36a522b661ffd4139b27d7b09886a25af446d6f9d5f580b67f8e759c79c``
     - ``constraints/jarrah_chip.func.sdc`` and ``jarrah_chip_eco/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.gds``
     - 404,981,570
     - ``4e74ac76a677f475357fa264b013872efa5e08fb6684c0f8be92d9a798c2d352``
     - ``jarrah_chip_eco/final.gds``, copied
   * - ``jarrah_chip/jarrah_chip.pg.v``
     - 6,399,318
     - ``b4e1e47ae41e5b44f34c9f762f7921f3a41ec831e74a6b39b9fe18def8855dac``
     - ``jarrah_chip_eco/final.odb``, write_verilog -include_pwr_gnd
   * - ``jarrah_chip/jarrah_chip.shift.sdc``
     - 2,017
     - ``e84da3dcade2a827742cc9c796c6976e1e8765b284265026f7bd575b33a5660b``
     - ``constraints/jarrah_chip.shift.sdc`` and ``jarrah_chip_eco/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.slow_1p08V_125C.spef``
     - 40,383,520
     - ``9e0a2b631fb861a782092731d8f90425e8ab99a16316e89e0eb8a21957e87484``
     - ``jarrah_chip_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.typ_1p20V_25C.spef``
     - 40,399,455
     - ``fac4bb38ea4b0cb45f4a62670fc8d5bd226078be5566c0463058017357bbb936``
     - ``jarrah_chip_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.v``
     - 5,365,098
     - ``d2377c86d40093f48c88a8385763e92494a38c30962597ef04fb9cc0420bfd3e``
     - ``jarrah_chip_eco/final.odb``, write_verilog
