.. Written by tools/handoff/manifest.py from build/handoff; do not edit.

=================
Hand-off manifest
=================

``make handoff`` wrote these views from partition run 8 and chip run 10 (be68010), at commit c1a9e4c with
uncommitted changes. Their sources are named from ``build``. The SPEF files of a level come from one
extraction with rcx_patterns.rules, the platform's only rule set, with capacitance times 1.12 at the slow
corner and 0.88 at the fast corner. Every view was read back: 22 read cleanly, 0 failed.

.. list-table::
   :header-rows: 1

   * - database
     - bytes
     - sha256
   * - ``fde_stream/final.odb``
     - 117,523,947
     - ``726c2b082859542626d746b41c72551d6d9767db0a7fb295b77bc4853a903003``
   * - ``jarrah_chip/final.odb``
     - 133,248,952
     - ``53052dbcb38bf34430bc058249868b9a52d990e6a0c26a7ebfaf906761d81cd6``

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
     - written from
   * - ``fde_stream/fde_stream.fast_1p32V_m40C.lib``
     - 50,343
     - ``b4039965dc553796e42b8495973521a9b57ca2f84569d7864cbf7a38c741f4b4``
     - ``fde_stream/views/fast/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.fast_1p32V_m40C.spef``
     - 43,500,780
     - ``7b3a0da371bc34e78b02626fd8632d76bd1e730ce3ddcbf8cd8aa16e43fde98d``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.func.sdc``
     - 5,670
     - ``df98b77511bfe11bc26d7e3b9af3fd755c1e1813b10e64a65890a8a60cd3b4c4``
     - ``constraints/fde_stream.func.sdc`` and ``fde_stream/final.odb``, tools/handoff/sdc.tcl
   * - ``fde_stream/fde_stream.gds``
     - 61,230,108
     - ``eafdf97dfa0626fb492f54584c58aff0763c81bf29c8a26c4000e3e0c1484034``
     - ``fde_stream/final.gds``, copied
   * - ``fde_stream/fde_stream.lef``
     - 15,537
     - ``458bde4bc26f462f34a1cf527f52ad5a8a3f0b2f83d41954212360d9a52ede7f``
     - ``fde_stream/views/fde_stream.lef``, copied
   * - ``fde_stream/fde_stream.pg.v``
     - 8,560,370
     - ``594cfdb86b69b68acf58d16d6d581305d909e4f1a4748ef2f2a3d3767673b30d``
     - ``fde_stream/final.odb``, write_verilog -include_pwr_gnd
   * - ``fde_stream/fde_stream.shift.sdc``
     - 3,424
     - ``7fdd15d33360af8af206746f204a925ff62854a5c35cf207e7b329c101c7a2fc``
     - ``constraints/fde_stream.shift.sdc`` and ``fde_stream/final.odb``, tools/handoff/sdc.tcl
   * - ``fde_stream/fde_stream.slow_1p08V_125C.lib``
     - 50,341
     - ``1ecb59ba48b939e2acde6be98e8182ea3e3abe36df60edd420e728024f9a9ed5``
     - ``fde_stream/views/slow/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.slow_1p08V_125C.spef``
     - 43,480,613
     - ``da9717d10573f3fc1f3afff190d262b08d0d09bfe5a7b1af86aa3b5a124a9a1e``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.typ_1p20V_25C.lib``
     - 50,341
     - ``4ee812288e245734156771e316a2dda224507d44d0bd539941fbd8df4f567722``
     - ``fde_stream/views/typ/fde_stream.lib``, copied
   * - ``fde_stream/fde_stream.typ_1p20V_25C.spef``
     - 43,497,714
     - ``42a304ea8e393cdfe0ee451a2458b36f55be4a54a7f0b1574bb1f6f47efd349a``
     - ``fde_stream/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``fde_stream/fde_stream.v``
     - 7,168,303
     - ``265e1c55cdcdca7258e37344e307578f2fbb897547c77a3b9a969fffa021207c``
     - ``fde_stream/final.odb``, write_verilog
   * - ``jarrah_chip/jarrah_chip.fast_1p32V_m40C.spef``
     - 40,411,371
     - ``3be5a434d86205fb5f5e12b0b374da899068ee20fd83f4e98318263a52a79039``
     - ``jarrah_chip/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.func.sdc``
     - 6,301
     - ``c16ae36a522b661ffd4139b27d7b09886a25af446d6f9d5f580b67f8e759c79c``
     - ``constraints/jarrah_chip.func.sdc`` and ``jarrah_chip/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.gds``
     - 403,514,488
     - ``235a29e4426d413455603f511a93249f7994d35b341869c0633ab093b07e9b37``
     - ``jarrah_chip/final.gds``, copied
   * - ``jarrah_chip/jarrah_chip.pg.v``
     - 6,404,591
     - ``e81cd8f8b50cfdb910e9fb2de8f8f836e6a704cc04a904df60d2b50494b74dad``
     - ``jarrah_chip/final.odb``, write_verilog -include_pwr_gnd
   * - ``jarrah_chip/jarrah_chip.shift.sdc``
     - 2,017
     - ``e84da3dcade2a827742cc9c796c6976e1e8765b284265026f7bd575b33a5660b``
     - ``constraints/jarrah_chip.shift.sdc`` and ``jarrah_chip/final.odb``, tools/handoff/sdc.tcl
   * - ``jarrah_chip/jarrah_chip.slow_1p08V_125C.spef``
     - 40,392,863
     - ``89d21936962a784b65ea6d034736f249ccd31cf895b1edd0912d7198262e7970``
     - ``jarrah_chip/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.typ_1p20V_25C.spef``
     - 40,408,739
     - ``051385fa7dc200a5e1d90911bf12e35d7f95b0ff801186c000f19608aca8b8fb``
     - ``jarrah_chip/final.odb``, extract_parasitics with rcx_patterns.rules
   * - ``jarrah_chip/jarrah_chip.v``
     - 5,371,991
     - ``9e0bed3b48f613b224c85e7051bd63d134abfa6eee5b633582b62cf9ff6eee40``
     - ``jarrah_chip/final.odb``, write_verilog
