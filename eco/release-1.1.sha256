9f48e08742e4553465b9cadf0f2597b7d20f0fcb5f17284f1a2c3e53dd699aca  build/synth/tce.v
6b658cf8874da8df6dddd2bafe2939a484ce151507e12dca7d244063375aedc4  build/flow/6_final.def
a8f6ded7095071c86d9ccb5f37f377acae3b5ea41b8bdbceee5affdfc72cb625  build/tce_1200/synth/tce.v
4ca0c7570077fa407d7a14075edf4c7ad163d1e68e68334d0a0461e91162a06b  build/tce_1200/flow/6_final.def
