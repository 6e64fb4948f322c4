.. Written by tools/handoff/manifest.py from build/handoff; do not edit.

=================
Hand-off manifest
=================

``make handoff`` wrote these views from the release run of b3945e9 (release 1.0), partition and chip from one
make signoff of a clean checkout, at commit b3945e9. Their sources are named from ``build``. The SPEF files of
a level come from one extraction with rcx_patterns.rules, the platform's only rule set, with capacitance times
1.12 at the slow corner and 0.88 at the fast corner. Every view was read back: 22 read cleanly, 0 failed.

.. list-table::
   :header-rows: 1

   * - database
     - bytes
     - sha256
   * - ``fde_stream/final.odb``
     - 117,619,803
     - ``954c573727e13690238172808e45887ee651e643ef0a970e2d4220fa2751cbf9``
   * - ``jarrah_chip/final.odb``
     - 133,029,991
     - ``40e25f23af01d930ace427eb6c35def8af3a996a017a9733132dfed6aa5bdd0d``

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
     - ``0e4001f1ee1d75d208c8915f6d7e26f779fdf21b7ccafb24f43a64ffac37175e``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.func.sdc``
     - 5,535
     - ``c3a17de780b234d8701c001f3a93e3104f1bd504607e615db5b3b774fb49a0cc``
     - ``constraints/fde_stream.func.sdc`` and ``fde_stream/final.odb``, tools/handoff/sdc.tcl
   * - ``fde_stream/fde_stream.gds``
     - 61,279,184
     - ``34e6fbdc7a27e52cb2f970886e356f58cbb2f6a753f231c4fb3bbbe20e2f54e1``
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
     - ``a4a8a362b5f5ffa1bd2c77047175f6d113b2dbf7cb15cd100262ba038a9d5667``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.typ_1p20V_25C.lib``
     - 50,339
     - ``3d8a58a9630009a559a97e713a10604edda5d734898e10c7b4e114ba75ec25e5``
     - ``fde_stream/views/typ/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.typ_1p20V_25C.spef``
     - 43,488,104
     - ``01b8ac4172009570b9f7eb9f98dd019cea31e03273631dd07f662b66432fca75``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.v``
     - 7,160,067
     - ``ec6d0796b162e8e13a3c984d1ea31e3bafcc6c21891356378f495ddb110a822c``
     - ``fde_stream/final.odb``, write_verilog
   * - ``jarrah_chip/jarrah_chip.fast_1p32V_m40C.spef``
     - 39,866,786
     - ``e4505f921ef7b2667cbf376e1e65f152abd77ec84cd114ec9b6cb058e2d03937``
     - ``jarrah_chip/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.func.sdc``
     - 6,301
     - ``c16ae36a522b661ffd4139b27d7b09886a25af446d6f9d5f580b67f8e759c79c``
     - ``constraints/jarrah_chip.func.sdc`` and ``jarrah_chip/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.gds``
     - 404,561,888
     - ``79738e13a47d127db20caed9a0f7326ab58a1af32f86b264dbd4bc4c5023a27f``
     - ``jarrah_chip/final.gds``, copied
   * - ``jarrah_chip/jarrah_chip.pg.v``
     - 6,325,606
     - ``d4af8141846cf78df822e69103992fe4933d761ec5743ad0c441d1df05aa7f47``
     - ``jarrah_chip/final.odb``, write_verilog -include_pwr_gnd
   * - ``jarrah_chip/jarrah_chip.shift.sdc``
     - 2,017
     - ``e84da3dcade2a827742cc9c796c6976e1e8765b284265026f7bd575b33a5660b``
     - ``constraints/jarrah_chip.shift.sdc`` and ``jarrah_chip/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.slow_1p08V_125C.spef``
     - 39,848,890
     - ``59746dd16638a6a909458e698119f92a99f7baf6bce64df8549e97c78d8f0654``
     - ``jarrah_chip/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.typ_1p20V_25C.spef``
     - 39,864,554
     - ``da4db86595ab944225ec41fb1d0d2079f38db2a361ef0ea498ef70b2167d266a``
     - ``jarrah_chip/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.v``
     - 5,308,546
     - ``01114cfdec10c80b9a050326478071d7429c54bf6bc8e485dd677767ea153dc5``
     - ``jarrah_chip/final.odb``, write_verilog
