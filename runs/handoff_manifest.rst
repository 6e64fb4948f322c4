.. Written by tools/handoff/manifest.py from build/handoff; do not edit.

=================
Hand-off manifest
=================

``make handoff`` wrote these views from the release run of ff8c6c6 (release 1.1), partition and chip from one
make signoff of a clean checkout, at commit ff8c6c6 with uncommitted changes. Their sources are named from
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
     - 133,354,044
     - ``4ccc8e912825db88d638f0ba6ffb7dd4a3178da99bffa354194f5a88a0057047``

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
     - ``52c9aad3ce36ed5ed1e987bd2ab7029e6d1be2250a273fa0ad74fe6e65d503d3``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.func.sdc``
     - 5,535
     - ``c3a17de780b234d8701c001f3a93e3104f1bd504607e615db5b3b774fb49a0cc``
     - ``constraints/fde_stream.func.sdc`` and ``fde_stream/final.odb``, tools/handoff/sdc.tcl
   * - ``fde_stream/fde_stream.gds``
     - 61,279,184
     - ``35d97bf2adf9639144fdd55e5f0f752dcadf09ad8292a1bf641bb69fcdb9fa70``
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
     - ``99e29596775f9c49b166a64dce45c6a757fe8809875d12e1cb272c1699a00745``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.typ_1p20V_25C.lib``
     - 50,339
     - ``3d8a58a9630009a559a97e713a10604edda5d734898e10c7b4e114ba75ec25e5``
     - ``fde_stream/views/typ/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.typ_1p20V_25C.spef``
     - 43,488,104
     - ``86d15af75c5f22e659f1df6bc8c4590640706a25e8bf951087f66d265d54f586``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.v``
     - 7,160,067
     - ``ec6d0796b162e8e13a3c984d1ea31e3bafcc6c21891356378f495ddb110a822c``
     - ``fde_stream/final.odb``, write_verilog
   * - ``jarrah_chip/jarrah_chip.fast_1p32V_m40C.spef``
     - 40,423,447
     - ``9c88dbb2582a9a36bbd6bdd345c8ed40d4243a1ccf58904e38b7f03ad88ed11e``
     - ``jarrah_chip_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.func.sdc``
     - 6,301
     - ``c16ae36a522b661ffd4139b27d7b09886a25af446d6f9d5f580b67f8e759c79c``
     - ``constraints/jarrah_chip.func.sdc`` and ``jarrah_chip_eco/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.gds``
     - 404,922,860
     - ``7c0253b43e5b816a5f252f3fc603e95d9f031135db5643f0bbee62fe94bc0f42``
     - ``jarrah_chip_eco/final.gds``, copied
   * - ``jarrah_chip/jarrah_chip.pg.v``
     - 6,399,481
     - ``6ffee700652d6409fec7c53499a0ac3417985e9432f7ad38c2aba39846345e24``
     - ``jarrah_chip_eco/final.odb``, write_verilog -include_pwr_gnd
   * - ``jarrah_chip/jarrah_chip.shift.sdc``
     - 2,017
     - ``e84da3dcade2a827742cc9c796c6976e1e8765b284265026f7bd575b33a5660b``
     - ``constraints/jarrah_chip.shift.sdc`` and ``jarrah_chip_eco/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.slow_1p08V_125C.spef``
     - 40,404,940
     - ``90d9620d3b7e892296c1ea760210f6fc4b9d68653a5c85dd40d2ab0efd1c1f50``
     - ``jarrah_chip_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.typ_1p20V_25C.spef``
     - 40,420,949
     - ``92d2aa4912036fb661c0287c0dd616e6e14a78d8fe48570a7baef15ca1e4af0f``
     - ``jarrah_chip_eco/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.v``
     - 5,365,201
     - ``1211c8fb5152ac4f16100809c9180a5d819a74375dfa6fba10d1649ff4b1278d``
     - ``jarrah_chip_eco/final.odb``, write_verilog
