c869da5250b6b1b7e03f56935e642da7e996e6f2a9bf0e01eb373974293d9633  8_patch.odb
08305e164fd4d695f89d418100bcb1e89e0963cc4eeaeae9c762362878cd7cea  8_patch.def
0b5d19964087478709f4a7ccae6c1a3d05b029d1e61c16b822ecdb696626d6ba  8_patch.v
