// Revision A's wrapper as ungated and the gated one as gated, under the same module name
config wrapper_config;
  design work.`HARNESS;
  instance `HARNESS.ungated liblist revision_a work;
  instance `HARNESS.gated liblist gated work;
endconfig
