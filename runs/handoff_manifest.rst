.. Written by tools/handoff/manifest.py from build/handoff; do not edit.

=================
Hand-off manifest
=================

``make handoff`` wrote these views from the release run of release 1.2 (7c4026c, and c84b6f2 for the mask
comparison), partition and chip from make signoff in a clean checkout, at commit c84b6f2 with uncommitted
changes. Their sources are named from ``build``. The SPEF files of a level come from one extraction with
rcx_patterns.rules, the platform's only rule set, with capacitance times 1.12 at the slow corner and 0.88 at
the fast corner. Every view was read back: 22 read cleanly, 0 failed.

.. list-table::
   :header-rows: 1

   * - database
     - bytes
     - sha256
   * - ``fde_stream/final.odb``
     - 117,619,803
     - ``954c573727e13690238172808e45887ee651e643ef0a970e2d4220fa2751cbf9``
   * - ``jarrah_chip_metal_eco/final.odb``
     - 133,358,557
     - ``83dd66b2a392f9f7fd30d5e4a0fb407268e3a8381eeeabc970686feb1224b592``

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
     - 43,492,079
     - ``5b3265c03fb4808c8e602f998000e61026449e3728f3a7ca3aa2b7cc11537043``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.func.sdc``
     - 5,535
     - ``c3a17de780b234d8701c001f3a93e3104f1bd504607e615db5b3b774fb49a0cc``
     - ``constraints/fde_stream.func.sdc`` and ``fde_stream/final.odb``, tools/handoff/sdc.tcl
   * - ``fde_stream/fde_stream.gds``
     - 61,279,184
     - ``eaa897db5ea394ffd5f95995f54ee5f364a54640f0a83de1fc6475c0b9359d32``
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
     - 43,471,265
     - ``d4a9c7d5eff8309d9bb5bfdd7d6081aa7941ae830313f065d351ed0b6c07e3b6``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.typ_1p20V_25C.lib``
     - 50,339
     - ``3d8a58a9630009a559a97e713a10604edda5d734898e10c7b4e114ba75ec25e5``
     - ``fde_stream/views/typ/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.typ_1p20V_25C.spef``
     - 43,488,102
     - ``f7a078a05c9141c9802af4967c1c933b113fd8910489f6ddcced1042897577bd``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.v``
     - 7,160,067
     - ``ec6d0796b162e8e13a3c984d1ea31e3bafcc6c21891356378f495ddb110a822c``
     - ``fde_stream/final.odb``, write_verilog
   * - ``jarrah_chip/jarrah_chip.fast_1p32V_m40C.spef``
     - 40,428,449
     - ``9257e6afefef5c303ac3b8dc26f1fa100a735f28e093964c19b9d51d9422d736``
     - ``jarrah_chip_metal_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.func.sdc``
     - 6,301
     - ``c16ae36a522b661ffd4139b27d7b09886a25af446d6f9d5f580b67f8e759c79c``
     - ``constraints/jarrah_chip.func.sdc`` and ``jarrah_chip_metal_eco/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.gds``
     - 404,927,560
     - ``7b61a3591313c0f0aba9066a4fe8f406346511ebe3284e4d3001c50e37d91863``
     - ``jarrah_chip_metal_eco/final.gds``, copied
   * - ``jarrah_chip/jarrah_chip.pg.v``
     - 6,399,909
     - ``4a73eb303b9129f0dfc3096b85343178a39ea1ebd339e49b90b31e887c79835c``
     - ``jarrah_chip_metal_eco/final.odb``, write_verilog -include_pwr_gnd
   * - ``jarrah_chip/jarrah_chip.shift.sdc``
     - 2,017
     - ``e84da3dcade2a827742cc9c796c6976e1e8765b284265026f7bd575b33a5660b``
     - ``constraints/jarrah_chip.shift.sdc`` and ``jarrah_chip_metal_eco/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.slow_1p08V_125C.spef``
     - 40,409,876
     - ``4ec769404df451edb64b2f44cad1ea6d7ffce8bedb8cc0da0f17f1219a9950e9``
     - ``jarrah_chip_metal_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.typ_1p20V_25C.spef``
     - 40,425,901
     - ``0e4e39a299693bbe7c29850fa2f8d5a410d2635ba2a6a416791751534dae0b06``
     - ``jarrah_chip_metal_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.v``
     - 5,365,629
     - ``7c0668a8de582838e0c172907e40298fc453b7abc688bd34ae90848ed50a63eb``
     - ``jarrah_chip_metal_eco/final.odb``, write_verilog
