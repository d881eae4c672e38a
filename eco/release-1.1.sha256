9f48e08742e4553465b9cadf0f2597b7d20f0fcb5f17284f1a2c3e53dd699aca  build/synth/tce.v
6b658cf8874da8df6dddd2bafe2939a484ce151507e12dca7d244063375aedc4  build/flow/6_final.def
a8f6ded7095071c86d9ccb5f37f377acae3b5ea41b8bdbceee5affdfc72cb625  build/tce_1200/synth/tce.v
4ca0c7570077fa407d7a14075edf4c7ad163d1e68e68334d0a0461e91162a06b  build/tce_1200/flow/6_final.def
9a37c474ea84566cc045c078c80923d6c02d3e301171449d545549897d2dbdd7  build/tce_eco1/synth/tce.v
e5faea87de4941787bd7afdcc67f36b1105c88ec740fcaa0398a459d15048b64  build/tce_eco1/flow/6_final.def
d19273667b7da4effe80b4ecf1cd43a9616cdb34b81ef05945ba664056d04e1e  build/tce_1200_eco1/synth/tce.v
ca5d006f25cd9b4ee44860deb71a4ff58566006e9a3e76dc3176f65273b9df5d  build/tce_1200_eco1/flow/6_final.def
8653420cc05e8fc22b44310b2a9e8d6ec0480206f3e50dd1b698d5f5d6d96474  build/tce_rev2/synth/tce.v
44e6e806476ba456780dcfbed856026d4b050af74372b3d806663a30e92501bd  build/tce_rev2/flow/6_final.def
2e16a9d9bc982cc9dab84327a1d7bed5259440fc08409b37a9a6422042759de6  build/tce_1200_rev2/synth/tce.v
2d6884426c67e8bf7eaefc6750d11d6468556c5bb59de6d65222b34a587b9ca9  build/tce_1200_rev2/flow/6_final.def
